// One candidate lane of the ingest. A record is checked against the lane's
// expected {parity, quadrant} and taken, dropped or held, then goes through
// a four-stage pipeline that forms J and folds it into the accumulator of the
// node being received. The accumulator retires to the merge cache when the
// lane moves to another node, and end-of-quadrant tokens leave with it.
module pse_ingest_lane #(
  parameter bit TIE_YIELD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic        cand_last,
  input  logic [71:0] cand_data,

  input  logic [35:0] ctx_lambda,
  input  logic        hold,

  input  logic [1:0]  set_open,
  input  logic [1:0]  set_claimed,
  input  logic [5:0]  set_tag,

  output logic        start_held,
  output logic        start_parity,
  output logic        place_valid,
  output logic [2:0]  place,
  output logic        recent_valid,
  output logic        recent_parity,
  input  logic        other_start_held,
  input  logic        other_start_parity,
  input  logic        other_place_valid,
  input  logic [2:0]  other_place,
  input  logic        other_recent_valid,
  input  logic        other_recent_parity,

  output logic        new_pass,
  output logic        new_pass_parity,
  output logic [1:0]  claim,
  output logic [5:0]  claim_tag,
  output logic        error,
  output logic        realigning,

  output logic        retire_valid,
  output logic        retire_set,
  output logic [8:0]  retire_place,
  output logic [45:0] retire_key,
  output logic        lookup_set,
  output logic [8:0]  lookup_place,
  output logic [1:0]  retire_token
);

  import pse_pkg::*;
  import pse_node_pkg::*;

  // record fields at the port
  logic        accept;
  logic [2:0]  port_tag;
  logic        port_empty;
  logic        port_bad;

  assign port_tag = {cand_data[21], cand_data[23:22]};
  assign port_empty = cand_data[11:0] == MODE_NONE;
  assign port_bad = port_empty ? ~cand_last : cand_data[20:12] >= NODES[8:0];

  // expected quadrant and its successor
  logic       aligned;
  logic [2:0] expected;
  logic [2:0] expected_next;

  assign expected_next = (expected[1:0] == 2'd3) ? {~expected[2], 2'd0} : {expected[2], expected[1:0] + 2'd1};

  // Sequence check at the handshake. Once aligned, a record is classified in
  // the cycle that the port accepts it, so that the pass it starts is known
  // at that edge even when the set of its quadrant is still busy.
  logic       port_match_expected;
  logic       port_match_next;
  logic       port_take;
  logic       port_new_pass;
  logic       port_error;
  logic       taken_any;
  logic       taken_parity;

  assign port_match_expected = port_tag == expected;
  assign port_match_next = port_tag == expected_next;
  assign port_take = port_match_expected | port_match_next;
  assign port_new_pass = aligned & port_take & (~taken_any | (port_tag[2] != taken_parity));
  assign port_error = aligned & (~port_take | port_bad | port_match_next);

  // Record on offer and not taken at the last edge. The sender holds it, so
  // its tag is where the upstream stands. There is no reset, so that an
  // offer held through a core reset is seen once the reset ends.
  logic       seen_valid;
  logic [2:0] seen_tag;

  always_ff @(posedge clk) begin
    seen_valid <= cand_valid & ~accept;
    seen_tag <= port_tag;
  end

  // input register and skid register, each with its classification
  // {aligned, take, ends the quadrant before, previous expected}
  logic        in_valid;
  logic [78:0] in_record;
  logic        skid_valid;
  logic [78:0] skid_record;
  logic [78:0] port_record;
  logic        consume;
  logic        search_wait;

  assign port_record = {aligned, port_take, port_match_next, expected, cand_last, cand_data};

  // A lane holding a pass start takes nothing more, so that the record
  // behind it is classified once the lane is aligned. While searching, a
  // lane takes nothing unless both places are known and its own is not
  // ahead (search_wait), and once aligned a lane takes no record of a
  // quadrant whose cost set is not free (set_wait), so that from records in
  // sequence no lane gets more than two quadrants ahead of the other.
  logic set_wait;

  assign cand_ready = rst_n & ~skid_valid & ~start_held & ~search_wait & ~set_wait;
  assign accept = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!in_valid || consume) begin
      in_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_valid || consume) begin
      if (skid_valid) begin
        in_record <= skid_record;
      end else begin
        in_record <= port_record;
      end
    end
    if (accept && !skid_valid && in_valid && !consume) begin
      skid_record <= port_record;
    end
  end

  // record fields
  logic        rec_classified;
  logic        rec_take;
  logic        rec_end_before;
  logic [2:0]  rec_previous;
  logic        rec_last;
  logic [31:0] rec_sse;
  logic [15:0] rec_rate;
  logic [2:0]  rec_tag;
  logic [8:0]  rec_node;
  logic [11:0] rec_mode;
  logic        rec_empty;
  logic        rec_bad;

  assign rec_classified = in_record[78];
  assign rec_take = in_record[77];
  assign rec_end_before = in_record[76];
  assign rec_previous = in_record[75:73];
  assign rec_last = in_record[72];
  assign rec_sse = in_record[71:40];
  assign rec_rate = in_record[39:24];
  assign rec_tag = {in_record[21], in_record[23:22]};
  assign rec_node = in_record[20:12];
  assign rec_mode = in_record[11:0];
  assign rec_empty = rec_mode == MODE_NONE;
  assign rec_bad = rec_empty ? ~rec_last : rec_node >= NODES[8:0];

  // a set takes a quadrant when open and unclaimed, or claimed by that quadrant
  function automatic logic set_takes(input logic [2:0] tag, input logic [1:0] open,
                                     input logic [1:0] claimed, input logic [5:0] tags);
    logic [2:0] claimed_tag;
    claimed_tag = tag[0] ? tags[5:3] : tags[2:0];
    set_takes = open[tag[0]] & (~claimed[tag[0]] | (claimed_tag == tag));
  endfunction

  // Realignment on a pass start. A searching lane's place is where its
  // upstream's next record stands: the pass start that it holds, else the
  // quadrant that follows the record in hand, else the record seen on
  // offer, else the quadrant that follows the last record dropped. No lane
  // takes a record while its place is ahead or either place is unknown, so
  // the upstreams stay at most two quadrants apart through any number of
  // core resets, and places compared modulo eight quadrants stay ordered.
  logic       history_valid;
  logic       history_parity;
  logic       stand_valid;
  logic [2:0] stand;
  logic       in_hand;
  logic       in_hand_placed;
  logic [2:0] rec_stand;
  logic       pass_start_seen;
  logic       begin_pass;
  logic       yield_start;
  logic [2:0] lead;
  logic       ahead;

  assign in_hand = in_valid & ~rec_classified;
  assign pass_start_seen = in_hand & history_valid & (rec_tag[1:0] == 2'd0) & (rec_tag[2] != history_parity);
  assign start_held = pass_start_seen;
  assign start_parity = rec_tag[2];
  assign in_hand_placed = in_hand & ~pass_start_seen;
  assign rec_stand = (rec_last && rec_tag[1:0] == 2'd3) ? {~rec_tag[2], 2'd0}
                   : {rec_tag[2], rec_tag[1:0] + {1'b0, rec_last}};
  assign place_valid = pass_start_seen | in_hand_placed | seen_valid | stand_valid;
  assign place = pass_start_seen ? rec_tag
               : in_hand_placed ? rec_stand
               : seen_valid ? seen_tag
               : stand;
  assign recent_valid = in_hand | history_valid;
  assign recent_parity = in_hand ? rec_tag[2] : history_parity;

  // A lane takes nothing while either place is unknown or while its own is
  // one to three quadrants ahead of the other's. The two cannot both be
  // ahead, so one lane can always go on once both upstreams offer.
  assign lead = place - other_place;
  assign ahead = (lead == 3'd1) | (lead == 3'd2) | (lead == 3'd3);
  assign search_wait = ~aligned & ~(place_valid & other_place_valid & ~ahead);

  assign set_wait = aligned & ~set_takes(expected, set_open, set_claimed, set_tag);

  assign begin_pass = start_held & other_start_held & (other_start_parity == rec_tag[2])
                    & set_takes({rec_tag[2], 2'd0}, set_open, set_claimed, set_tag) & ~hold;

  // A lane gives way when the other holds no start and stands inside the
  // pass: its place has the start's parity and is past quadrant 0, or has
  // entered quadrant 0 with a record of that parity, since otherwise its
  // next record is the same start. Being at most two quadrants from the
  // start, the other lane cannot be in the pass after. Lanes holding starts
  // of different parity are four quadrants apart, which only records out of
  // sequence bring about, and lane 0 gives way.
  assign yield_start = start_held
                     & ((~other_start_held & other_place_valid & (other_place[2] == rec_tag[2])
                         & ((other_place[1:0] != 2'd0) | ~other_recent_valid | (other_recent_parity == rec_tag[2])))
                       | (other_start_held & (other_start_parity != rec_tag[2]) & TIE_YIELD));

  // take or drop a classified record
  logic [2:0] target;
  logic       target_free;
  logic       take_aligned;
  logic       drop_aligned;
  logic       drop_realign;
  logic       take;
  logic       end_before;

  assign target = begin_pass ? {rec_tag[2], 2'd0} : rec_tag;
  assign target_free = rec_end_before
                     ? set_takes(rec_tag, set_open, set_claimed, set_tag)
                       & set_takes(rec_previous, set_open, set_claimed, set_tag)
                     : set_takes(rec_tag, set_open, set_claimed, set_tag);

  assign take_aligned = in_valid & rec_classified & rec_take & target_free & ~hold;
  assign drop_aligned = in_valid & rec_classified & ~rec_take;
  assign drop_realign = in_hand & (~pass_start_seen | yield_start);

  assign take = take_aligned | begin_pass;
  assign consume = take | drop_aligned | drop_realign;
  assign end_before = take_aligned & rec_end_before;

  // the first record of a pass, at the handshake or at the realigned start
  assign new_pass = (accept & port_new_pass) | begin_pass;
  assign new_pass_parity = begin_pass ? rec_tag[2] : port_tag[2];

  // claims on the sets
  always_comb begin
    claim = 2'b00;
    claim_tag = 6'd0;
    if (take) begin
      claim[target[0]] = 1'b1;
      if (target[0]) begin
        claim_tag[5:3] = target;
      end else begin
        claim_tag[2:0] = target;
      end
    end
    if (end_before) begin
      claim[rec_previous[0]] = 1'b1;
      if (rec_previous[0]) begin
        claim_tag[5:3] = rec_previous;
      end else begin
        claim_tag[2:0] = rec_previous;
      end
    end
  end

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expected <= 3'd0;
      taken_any <= 1'b0;
      taken_parity <= 1'b0;
      history_valid <= 1'b0;
      history_parity <= 1'b0;
      stand_valid <= 1'b0;
      stand <= 3'd0;
      error <= 1'b0;
    end else begin
      if (drop_realign) begin
        history_valid <= 1'b1;
        history_parity <= rec_tag[2];
        stand_valid <= 1'b1;
        stand <= rec_stand;
      end
      if (begin_pass) begin
        aligned <= 1'b1;
        taken_any <= 1'b1;
        taken_parity <= rec_tag[2];
        if (rec_last) begin
          expected <= {rec_tag[2], 2'd1};
        end else begin
          expected <= {rec_tag[2], 2'd0};
        end
      end else if (accept && aligned && port_take) begin
        taken_any <= 1'b1;
        taken_parity <= port_tag[2];
        if (cand_last) begin
          expected <= (port_tag[1:0] == 2'd3) ? {~port_tag[2], 2'd0} : {port_tag[2], port_tag[1:0] + 2'd1};
        end else begin
          expected <= port_tag;
        end
      end
      error <= (accept & port_error) | (begin_pass & rec_bad);
    end
  end

  assign realigning = ~aligned;

  // stage A: taken record, node placed
  logic        a_valid;
  logic        a_end_before;
  logic        a_end_after;
  logic        a_set;
  logic        a_parity;
  logic [8:0]  a_place;
  logic [11:0] a_mode;
  logic [31:0] a_sse;
  logic [15:0] a_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_end_before <= 1'b0;
      a_end_after <= 1'b0;
    end else if (!hold) begin
      a_valid <= take & ~rec_empty & ~rec_bad;
      a_end_before <= end_before;
      a_end_after <= take & rec_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      a_set <= target[0];
      a_parity <= target[2];
      a_place <= node_place(rec_node);
      a_mode <= rec_mode;
      a_sse <= rec_sse;
      a_rate <= rec_rate;
    end
  end

  // stage B
  logic        b_valid;
  logic        b_end_before;
  logic        b_end_after;
  logic        b_set;
  logic        b_parity;
  logic [8:0]  b_place;
  logic [11:0] b_mode;
  logic [31:0] b_sse;
  logic [15:0] b_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_end_before <= 1'b0;
      b_end_after <= 1'b0;
    end else if (!hold) begin
      b_valid <= a_valid;
      b_end_before <= a_end_before;
      b_end_after <= a_end_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      b_set <= a_set;
      b_parity <= a_parity;
      b_place <= a_place;
      b_mode <= a_mode;
      b_sse <= a_sse;
      b_rate <= a_rate;
    end
  end

  // stage C: lambda of the record's pass
  logic        c_valid;
  logic        c_end_before;
  logic        c_end_after;
  logic        c_set;
  logic [8:0]  c_place;
  logic [11:0] c_mode;
  logic [31:0] c_sse;
  logic [15:0] c_rate;
  logic [17:0] c_lambda;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_end_before <= 1'b0;
      c_end_after <= 1'b0;
    end else if (!hold) begin
      c_valid <= b_valid;
      c_end_before <= b_end_before;
      c_end_after <= b_end_after;
    end
  end

  // The pass context is loaded at the edge after the pass start is flagged,
  // so lambda is read here, two cycles after the first record is taken.
  always_ff @(posedge clk) begin
    if (!hold) begin
      c_set <= b_set;
      c_place <= b_place;
      c_mode <= b_mode;
      c_sse <= b_sse;
      c_rate <= b_rate;
      c_lambda <= b_parity ? ctx_lambda[35:18] : ctx_lambda[17:0];
    end
  end

  // stage D: partial products
  logic        d_valid;
  logic        d_end_before;
  logic        d_end_after;
  logic        d_set;
  logic [8:0]  d_place;
  logic [11:0] d_mode;
  logic [31:0] d_sse;
  logic [25:0] d_product_low;
  logic [25:0] d_product_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_end_before <= 1'b0;
      d_end_after <= 1'b0;
    end else if (!hold) begin
      d_valid <= c_valid;
      d_end_before <= c_end_before;
      d_end_after <= c_end_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      d_set <= c_set;
      d_place <= c_place;
      d_mode <= c_mode;
      d_sse <= c_sse;
      d_product_low <= c_lambda * c_rate[7:0];
      d_product_high <= c_lambda * c_rate[15:8];
    end
  end

  // J = sse + ((lambda * rate + 512) >> 10), with sse shifted up so that one
  // three-input sum gives the rounded result exactly
  logic [44:0] cost_sum;
  logic [33:0] cost;

  assign cost_sum = {3'd0, d_sse, 10'd0} + {19'd0, d_product_low} + {11'd0, d_product_high, 8'd0} + 45'd512;
  assign cost = (cost_sum[44] != 1'b0) ? COST_NONE : cost_sum[43:10];

  // stage E: cost and mode of the record
  logic        e_valid;
  logic        e_end_before;
  logic        e_end_after;
  logic        e_set;
  logic [8:0]  e_place;
  logic [45:0] e_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_end_before <= 1'b0;
      e_end_after <= 1'b0;
    end else if (!hold) begin
      e_valid <= d_valid;
      e_end_before <= d_end_before;
      e_end_after <= d_end_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e_set <= d_set;
      e_place <= d_place;
      e_key <= {cost, d_mode};
    end
  end

  // accumulator of the node being received
  logic        acc_valid;
  logic        acc_token;
  logic        acc_set;
  logic [8:0]  acc_place;
  logic [45:0] acc_key;
  logic        same_node;
  logic        record_better;
  logic        retire;

  assign same_node = acc_valid & e_valid & ~acc_token & ~e_end_before
                   & (acc_set == e_set) & (acc_place == e_place);
  assign record_better = e_key < acc_key;
  assign retire = ~hold & acc_valid & ~same_node & (e_valid | e_end_before | e_end_after | acc_token);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_token <= 1'b0;
    end else if (!hold) begin
      if (e_valid) begin
        acc_valid <= 1'b1;
        acc_token <= e_end_after;
      end else if (retire) begin
        acc_valid <= 1'b0;
        acc_token <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && e_valid) begin
      acc_set <= e_set;
      acc_place <= e_place;
      if (!same_node || record_better) begin
        acc_key <= e_key;
      end
    end
  end

  // node that the accumulator holds in the next cycle
  assign lookup_set = (!hold && e_valid) ? e_set : acc_set;
  assign lookup_place = (!hold && e_valid) ? e_place : acc_place;

  // retire and tokens
  assign retire_valid = retire;
  assign retire_set = acc_set;
  assign retire_place = acc_place;
  assign retire_key = acc_key;

  always_comb begin
    retire_token = 2'b00;
    if (!hold) begin
      if (acc_valid && acc_token) begin
        retire_token[acc_set] = 1'b1;
      end
      if (e_end_before) begin
        retire_token[~e_set] = 1'b1;
      end
      if (e_end_after && !e_valid) begin
        retire_token[e_set] = 1'b1;
      end
    end
  end

endmodule
