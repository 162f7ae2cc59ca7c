// Access counts of every SRAM macro, filled by the monitors bound into the macro models.
package mbist_access_pkg;

  localparam int MACROS = 14;   // 0 to 12 factor store, 13 history

  int  reads      [MACROS];
  int  writes     [MACROS];
  real first_ns   [MACROS];
  real last_ns    [MACROS];
  int  strays = 0;              // accesses by a macro whose index is unknown
  int  monitors = 0;

  function automatic void clear();
    for (int m = 0; m < MACROS; m++) begin
      reads[m]    = 0;
      writes[m]   = 0;
      first_ns[m] = -1.0;
      last_ns[m]  = -1.0;
    end
    strays = 0;
  endfunction

  function automatic void record(int macro, bit write, real now_ns);
    if (macro < 0 || macro >= MACROS) begin
      strays++;
      return;
    end
    if (write) begin
      writes[macro]++;
    end else begin
      reads[macro]++;
    end
    if (first_ns[macro] < 0.0) begin
      first_ns[macro] = now_ns;
    end
    last_ns[macro] = now_ns;
  endfunction

endpackage
