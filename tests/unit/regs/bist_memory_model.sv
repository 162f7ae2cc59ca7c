// Behavioural stand-in for the BIST path of one macro wrapper, used by the unit bench only.
module bist_memory_model #(
  parameter int WORDS = 256
) (
  input  logic       clk,
  input  logic       bist_sel,
  input  logic       bist_valid,
  input  logic       bist_we,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_clear,
  output logic       bist_fail,

  // fault injection
  input  logic       stuck_enable,
  input  logic [7:0] stuck_address,
  input  logic [7:0] stuck_bit,
  input  logic       stuck_value,

  output int         accesses
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic [255:0] memory [WORDS];
  logic [255:0] read_data;

  // BUS REGISTER
  logic       sel_q;
  logic       valid_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    sel_q   <= bist_sel;
    valid_q <= bist_valid;
    we_q    <= bist_we;
    addr_q  <= bist_addr;
    data_q  <= bist_data;
    clear_q <= bist_clear;
  end

  // ACCESS
  logic [ADDRESS_BITS-1:0] word;
  logic [255:0]            written;

  assign word = addr_q[ADDRESS_BITS-1:0];

  always_comb begin
    written = {256{data_q}};
    if (stuck_enable && addr_q == stuck_address) begin
      written[stuck_bit] = stuck_value;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_q && valid_q) begin
      accesses <= accesses + 1;
      if (we_q) begin
        memory[word] <= written;
      end else begin
        read_data <= memory[word];
        if (stuck_enable && addr_q == stuck_address) begin
          read_data[stuck_bit] <= stuck_value;
        end
      end
    end
  end

  // COMPARE
  logic compare_q;
  logic expected_q;
  logic clear_stage;

  always_ff @(posedge clk) begin
    compare_q   <= sel_q && valid_q && !we_q;
    expected_q  <= data_q;
    clear_stage <= sel_q && clear_q;
  end

  always_ff @(posedge clk) begin
    bist_fail <= (bist_fail && !clear_stage) || (compare_q && read_data != {256{expected_q}});
  end

  initial begin
    accesses = 0;
  end

endmodule
