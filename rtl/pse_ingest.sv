// Ingest of the two candidate lanes into the cost banks of the open sets. Each
// lane keeps its own place in the quadrant sequence and sends the best record
// of every node run to the merge cache, which feeds the bank writer. A set is
// handed over once both lanes' end-of-quadrant tokens have passed and its last
// write is in the banks.
module pse_ingest (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          cand0_valid,
  output logic          cand0_ready,
  input  logic          cand0_last,
  input  logic [71:0]   cand0_data,

  input  logic          cand1_valid,
  output logic          cand1_ready,
  input  logic          cand1_last,
  input  logic [71:0]   cand1_data,

  input  logic [35:0]   ctx_lambda,
  output logic          pass_start,
  output logic          pass_parity,
  output logic [1:0]    error_count,
  output logic [1:0]    realigning,

  input  logic [1:0]    set_open,
  output logic [1:0]    ingest_done,
  output logic [5:0]    ingest_tag,

  output logic [7:0]    bank_enable,
  output logic [7:0]    bank_write,
  output logic [63:0]   bank_address,
  output logic [271:0]  bank_write_data,
  input  logic [271:0]  bank_read_data,
  output logic [1023:0] visited
);

  logic        hold;
  logic [1:0]  set_claimed;
  logic [5:0]  set_tag;

  logic [1:0]  start_held;
  logic [1:0]  start_parity;
  logic [1:0]  place_valid;
  logic [2:0]  place [2];
  logic [1:0]  recent_valid;
  logic [1:0]  recent_parity;
  logic [1:0]  new_pass_seen;
  logic [1:0]  new_pass_parity;
  logic [1:0]  claim [2];
  logic [5:0]  claim_tag [2];

  logic [1:0]  retire_valid;
  logic [1:0]  retire_set;
  logic [17:0] retire_place;
  logic [91:0] retire_key;
  logic [1:0]  lookup_set;
  logic [17:0] lookup_place;
  logic [1:0]  retire_token [2];

  // lanes
  pse_ingest_lane #(
    .TIE_YIELD (1'b1)
  ) u_lane0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cand_valid           (cand0_valid),
    .cand_ready           (cand0_ready),
    .cand_last            (cand0_last),
    .cand_data            (cand0_data),
    .ctx_lambda           (ctx_lambda),
    .hold                 (hold),
    .set_open             (set_open),
    .set_claimed          (set_claimed),
    .set_tag              (set_tag),
    .start_held           (start_held[0]),
    .start_parity         (start_parity[0]),
    .place_valid          (place_valid[0]),
    .place                (place[0]),
    .recent_valid         (recent_valid[0]),
    .recent_parity        (recent_parity[0]),
    .other_start_held     (start_held[1]),
    .other_start_parity   (start_parity[1]),
    .other_place_valid    (place_valid[1]),
    .other_place          (place[1]),
    .other_recent_valid   (recent_valid[1]),
    .other_recent_parity  (recent_parity[1]),
    .new_pass             (new_pass_seen[0]),
    .new_pass_parity      (new_pass_parity[0]),
    .claim                (claim[0]),
    .claim_tag            (claim_tag[0]),
    .error                (error_count[0]),
    .realigning           (realigning[0]),
    .retire_valid         (retire_valid[0]),
    .retire_set           (retire_set[0]),
    .retire_place         (retire_place[8:0]),
    .retire_key           (retire_key[45:0]),
    .lookup_set           (lookup_set[0]),
    .lookup_place         (lookup_place[8:0]),
    .retire_token         (retire_token[0])
  );

  pse_ingest_lane #(
    .TIE_YIELD (1'b0)
  ) u_lane1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cand_valid           (cand1_valid),
    .cand_ready           (cand1_ready),
    .cand_last            (cand1_last),
    .cand_data            (cand1_data),
    .ctx_lambda           (ctx_lambda),
    .hold                 (hold),
    .set_open             (set_open),
    .set_claimed          (set_claimed),
    .set_tag              (set_tag),
    .start_held           (start_held[1]),
    .start_parity         (start_parity[1]),
    .place_valid          (place_valid[1]),
    .place                (place[1]),
    .recent_valid         (recent_valid[1]),
    .recent_parity        (recent_parity[1]),
    .other_start_held     (start_held[0]),
    .other_start_parity   (start_parity[0]),
    .other_place_valid    (place_valid[0]),
    .other_place          (place[0]),
    .other_recent_valid   (recent_valid[0]),
    .other_recent_parity  (recent_parity[0]),
    .new_pass             (new_pass_seen[1]),
    .new_pass_parity      (new_pass_parity[1]),
    .claim                (claim[1]),
    .claim_tag            (claim_tag[1]),
    .error                (error_count[1]),
    .realigning           (realigning[1]),
    .retire_valid         (retire_valid[1]),
    .retire_set           (retire_set[1]),
    .retire_place         (retire_place[17:9]),
    .retire_key           (retire_key[91:46]),
    .lookup_set           (lookup_set[1]),
    .lookup_place         (lookup_place[17:9]),
    .retire_token         (retire_token[1])
  );

  // A pass starts once, when a lane enters a pass beyond every pass already
  // started. Each lane counts the started passes that it has not entered
  // yet (at most one, since no lane takes a record of a quadrant whose cost
  // set is not free), and a lane entering one of them starts nothing.
  logic [1:0] behind [2];
  logic [1:0] new_pass;
  logic       starting;

  assign new_pass[0] = new_pass_seen[0] & (behind[0] == 2'd0);
  assign new_pass[1] = new_pass_seen[1] & (behind[1] == 2'd0);
  assign starting = |new_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind[0] <= 2'd0;
      behind[1] <= 2'd0;
      pass_start <= 1'b0;
      pass_parity <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        behind[l] <= behind[l] - {1'b0, new_pass_seen[l] & ~new_pass[l]} + {1'b0, starting & ~new_pass[l]};
      end
      pass_start <= starting;
      if (starting) begin
        pass_parity <= new_pass[0] ? new_pass_parity[0] : new_pass_parity[1];
      end
    end
  end

  behind_one_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (behind[0] <= 2'd1) && (behind[1] <= 2'd1))
    else $error("a lane is %0d and %0d passes behind", $sampled(behind[0]), $sampled(behind[1]));

  one_lane_behind: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (behind[0] == 2'd0) || (behind[1] == 2'd0))
    else $error("both lanes are behind the last pass started");

  same_pass_together: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(new_pass[0] && new_pass[1]) || (new_pass_parity[0] == new_pass_parity[1]))
    else $error("the lanes start passes of different parity at one edge");

  // Each set belongs to one quadrant from its first claim until it opens
  // again, so that a lane running ahead waits for it.
  logic [1:0] open_before;
  logic [1:0] set_opening;

  assign set_opening = set_open & ~open_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_before <= 2'b00;
      set_claimed <= 2'b00;
      set_tag <= '0;
    end else begin
      open_before <= set_open;
      for (int s = 0; s < 2; s++) begin
        if (set_opening[s]) begin
          set_claimed[s] <= 1'b0;
        end
        if (claim[0][s] || claim[1][s]) begin
          set_claimed[s] <= 1'b1;
          set_tag[3*s +: 3] <= claim[0][s] ? claim_tag[0][3*s +: 3] : claim_tag[1][3*s +: 3];
        end
      end
    end
  end

  assign ingest_tag = set_tag;

  // merge cache
  logic [1:0]  flush;
  logic        evict_ready;
  logic        evict_valid;
  logic        evict_set;
  logic [8:0]  evict_place;
  logic [45:0] evict_key;
  logic [1:0]  set_empty;

  pse_merge_cache u_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .retire_valid (retire_valid),
    .retire_set   (retire_set),
    .retire_place (retire_place),
    .retire_key   (retire_key),
    .lookup_set   (lookup_set),
    .lookup_place (lookup_place),
    .flush        (flush),
    .evict_ready  (evict_ready),
    .evict_valid  (evict_valid),
    .evict_set    (evict_set),
    .evict_place  (evict_place),
    .evict_key    (evict_key),
    .hold         (hold),
    .set_empty    (set_empty)
  );

  // bank writer
  logic [1:0] set_busy;

  pse_ingest_writer u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .evict_valid     (evict_valid),
    .evict_set       (evict_set),
    .evict_place     (evict_place),
    .evict_key       (evict_key),
    .evict_ready     (evict_ready),
    .visited_clear   (set_opening),
    .set_busy        (set_busy),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .visited         (visited)
  );

  // end of quadrant per set
  logic [1:0] token_seen [2];
  logic [1:0] set_finished;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      flush[s] = token_seen[s] == 2'b11;
      set_finished[s] = flush[s] & set_empty[s] & ~set_busy[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_seen[0] <= 2'b00;
      token_seen[1] <= 2'b00;
      ingest_done <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (set_finished[s]) begin
          token_seen[s] <= 2'b00;
        end else begin
          token_seen[s] <= token_seen[s] | {retire_token[1][s], retire_token[0][s]};
        end
      end
      ingest_done <= set_finished;
    end
  end

endmodule
