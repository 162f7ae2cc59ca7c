package sqrd_sram_fault_pkg;

  // STUCK BIT
  bit stuck_enable = 1'b0;
  int stuck_macro  = 0;       // 0 to 12 factor store, 13 history
  int stuck_addr   = 0;
  int stuck_bit    = 0;
  bit stuck_value  = 1'b0;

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
    if (stuck_enable && macro == stuck_macro && addr == stuck_addr) begin
      result[stuck_bit] = stuck_value;
    end
    return result;
  endfunction

endpackage
