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

  function automatic logic [255:0] apply_stuck(int macro, int addr, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (macro >= 0 && macro < MACROS && stuck_enable[macro] && addr == stuck_addr[macro]) begin
      result[stuck_bit[macro]] = stuck_value[macro];
    end
    return result;
  endfunction

endpackage
