// Decision writer. Up to four decisions a cycle are gathered in source order, appended
// to the word being filled, and each full word of four slots is written at the next
// decision address. On finish the partial word is written with its unused slots zero,
// and done follows the last write.
module pse_decision_writer #(
  parameter int SOURCES = 4 + pse_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [SOURCES-1:0]      decision_valid,
  input  logic [SOURCES*16-1:0]   decision,
  input  logic                    finish,
  output logic                    done,
  output logic                    write_enable,
  output logic [7:0]              write_address,
  output logic [63:0]             write_data
);

  // gather in source order
  // The rank of the next free item is kept one-hot, which gives a shorter path than a count.
  logic [15:0] gathered [4];
  logic [4:0]  rank;

  always_comb begin
    rank = 5'b00001;
    for (int item = 0; item < 4; item++) begin
      gathered[item] = '0;
    end
    for (int source = 0; source < SOURCES; source++) begin
      for (int item = 0; item < 4; item++) begin
        if (decision_valid[source] && rank[item]) begin
          gathered[item] = gathered[item] | decision[16*source +: 16];
        end
      end
      if (decision_valid[source]) begin
        rank = rank << 1;
      end
    end
  end

  logic [15:0] incoming [4];
  logic [2:0]  incoming_count;
  logic        incoming_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_count <= '0;
      incoming_finish <= 1'b0;
    end else begin
      incoming_count <= '0;
      for (int item = 1; item < 5; item++) begin
        if (rank[item]) begin
          incoming_count <= 3'(item);
        end
      end
      incoming_finish <= finish;
    end
  end

  always_ff @(posedge clk) begin
    incoming <= gathered;
  end

  // append to the open word
  // A word is written as soon as its fourth slot arrives, so at most three slots stay
  // open. Slots above the fill level are always zero, so a new slot is ORed in.
  logic [15:0] open_word [3];
  logic [1:0]  fill;
  logic [15:0] merged [7];
  logic [2:0]  merged_count;

  always_comb begin
    for (int place = 0; place < 7; place++) begin
      merged[place] = place < 3 ? open_word[place] : 16'd0;
      for (int item = 0; item < 4; item++) begin
        if (place == int'(fill) + item) begin
          merged[place] = merged[place] | incoming[item];
        end
      end
    end
    merged_count = 3'(fill) + incoming_count;
  end

  logic       flush;
  logic       flushed;
  logic [6:0] word;

  // The word count steps as each write is presented, so it is the address of that write.
  assign write_address = {1'b0, word};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int place = 0; place < 3; place++) begin
        open_word[place] <= '0;
      end
      fill <= '0;
      word <= '0;
      flush <= 1'b0;
      flushed <= 1'b0;
      write_enable <= 1'b0;
      write_data <= '0;
    end else begin
      flush <= incoming_finish;
      flushed <= flush;
      write_enable <= 1'b0;
      if (write_enable) begin
        word <= word + 7'd1;
      end
      if (flush) begin
        if (fill != 2'd0) begin
          write_enable <= 1'b1;
          write_data <= {16'd0, open_word[2], open_word[1], open_word[0]};
        end
        for (int place = 0; place < 3; place++) begin
          open_word[place] <= '0;
        end
        fill <= '0;
      end else if (merged_count >= 3'd4) begin
        write_enable <= 1'b1;
        write_data <= {merged[3], merged[2], merged[1], merged[0]};
        for (int place = 0; place < 3; place++) begin
          open_word[place] <= merged[place + 4];
        end
        fill <= 2'(merged_count - 3'd4);
      end else begin
        for (int place = 0; place < 3; place++) begin
          open_word[place] <= merged[place];
        end
        fill <= 2'(merged_count);
      end
    end
  end

  four_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(decision_valid) <= 4)
    else $error("more than four decisions in one cycle");

  // done in the cycle after the last write is presented
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= flushed && !start;
    end
  end

endmodule
