// CU output queue, eight words.
module pse_cu_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0][31:0] entry;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic push;
  logic pop;

  assign in_ready = (count != 4'(ENTRIES));

  // Gate the valid with the reset directly, so the stream drops at the
  // first edge of a core reset and not one cycle later.
  assign out_valid = rst_n && (count != 4'd0);
  assign out_data = entry[read_pointer];

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // entries, no reset
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clock;
    logic [31:0] word;

    pse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= in_data;
    end

    assign entry[index] = word;
  end

endmodule
