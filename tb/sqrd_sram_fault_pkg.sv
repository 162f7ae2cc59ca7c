package sqrd_sram_fault_pkg;

  localparam int MACROS = 14;   // 0 to 12 factor store, 13 history

  // STUCK BITS, ONE PER MACRO
  bit stuck_enable [MACROS] = '{default: 1'b0};
  int stuck_addr   [MACROS] = '{default: 0};
  int stuck_bit    [MACROS] = '{default: 0};
  bit stuck_value  [MACROS] = '{default: 1'b0};

  function automatic void set_stuck(int macro, int addr, int data_bit, bit value);
    stuck_enable[macro] = 1'b1;
    stuck_addr[macro]   = addr;
    stuck_bit[macro]    = data_bit;
    stuck_value[macro]  = value;
  endfunction

  function automatic void clear_stuck();
    for (int m = 0; m < MACROS; m++) begin
      stuck_enable[m] = 1'b0;
    end
  endfunction

  // DECODER DELAY, ONE PER MACRO
  // A read of a word whose address is a multiple of 2**delay_bit, directly
  // after an access to the word below it, returns the word below, as a row
  // decoder would whose select for that carry switches late.
  bit delay_enable [MACROS] = '{default: 1'b0};
  int delay_bit    [MACROS] = '{default: 0};

  function automatic void set_decoder_delay(int macro, int address_bit);
    delay_enable[macro] = 1'b1;
    delay_bit[macro]    = address_bit;
  endfunction

  function automatic void clear_decoder_delay();
    for (int m = 0; m < MACROS; m++) begin
      delay_enable[m] = 1'b0;
    end
  endfunction

  function automatic int decoded_address(int macro, int addr, int previous_addr);
    if (macro >= 0 && macro < MACROS && delay_enable[macro] && addr > 0 && previous_addr == addr - 1
        && addr % (1 << delay_bit[macro]) == 0) begin
      return previous_addr;
    end
    return addr;
  endfunction

  // Macro index from a model's own instance path: the number inside the last
  // brackets, which is the factor store's generate index, or -1 without one.
  function automatic int macro_index_from_path(string path);
    int open_position;
    int value;
    open_position = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        open_position = i;
      end
    end
    if (open_position < 0) begin
      return -1;
    end
    value = 0;
    for (int i = open_position + 1; i < path.len() && path[i] != "]"; i++) begin
      value = value * 10 + int'(path[i]) - int'("0");
    end
    return value;
  endfunction

  // FIRST WRITE AFTER ARMING
  // The bench arms this while no tone is in flight, so the next write of each
  // macro is the first write of a memory BIST run.
  bit           first_armed   [MACROS] = '{default: 1'b0};
  bit           first_seen    [MACROS] = '{default: 1'b0};
  int           first_address [MACROS] = '{default: 0};
  logic [255:0] first_data    [MACROS];

  function automatic void arm_first_write();
    for (int m = 0; m < MACROS; m++) begin
      first_armed[m] = 1'b1;
      first_seen[m]  = 1'b0;
    end
  endfunction

  function automatic void note_write(int macro, int addr, logic [255:0] data);
    if (macro >= 0 && macro < MACROS && first_armed[macro]) begin
      first_armed[macro]   = 1'b0;
      first_seen[macro]    = 1'b1;
      first_address[macro] = addr;
      first_data[macro]    = data;
    end
  endfunction

  function automatic logic [255:0] apply_stuck(int macro, int addr, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (macro >= 0 && macro < MACROS && stuck_enable[macro] && addr == stuck_addr[macro]) begin
      result[stuck_bit[macro]] = stuck_value[macro];
    end
    return result;
  endfunction

endpackage
