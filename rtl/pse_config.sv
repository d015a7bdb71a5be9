// Configuration registers and the two pass contexts. Software writes a shadow
// set and commits it into a pending set; the first record of each new pass
// loads the context of its parity from the pending set, or from the other
// context when nothing is pending. A shared multiplier then forms the six
// lambda-weighted split-flag costs of a newly loaded context, one a cycle.
module pse_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  access_read_data,

  input  logic         pass_start,
  input  logic         pass_parity,
  input  logic [1:0]   error_count,
  input  logic [1:0]   realigning,
  input  logic         pass_done,

  output logic [35:0]  ctx_lambda,
  output logic [9:0]   ctx_mask,
  output logic [287:0] ctx_flag_cost
);

  localparam logic [11:0] ADDRESS_LAMBDA = 12'h000;
  localparam logic [11:0] ADDRESS_MASK = 12'h001;
  localparam logic [11:0] ADDRESS_RATE0 = 12'h002;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h009;
  localparam logic [11:0] ADDRESS_ERRORS0 = 12'h00A;
  localparam logic [11:0] ADDRESS_ERRORS1 = 12'h00B;
  localparam logic [11:0] ADDRESS_PASSES = 12'h00C;

  localparam logic [17:0] LAMBDA_RESET = 18'h00040;
  localparam logic [4:0] MASK_RESET = 5'h1F;

  logic write;
  logic commit;
  logic status_clear;
  logic [1:0] errors_clear;

  logic [17:0] shadow_lambda;
  logic [4:0] shadow_mask;
  logic [5:0][15:0] shadow_rate;

  logic [17:0] pending_lambda;
  logic [4:0] pending_mask;
  logic [5:0][15:0] pending_rate;
  logic commit_pending;
  logic commit_replaced;

  logic [1:0][15:0] errors;
  logic [15:0] passes;

  logic load_pending;
  logic [1:0] load_context;
  logic [1:0][17:0] context_lambda;
  logic [1:0][4:0] context_mask;
  logic [1:0][5:0][23:0] context_flag_cost;

  logic [5:0][15:0] work_rate;
  logic work_parity;
  logic work_busy;
  logic [2:0] work_index;

  logic operand_valid;
  logic [2:0] operand_index;
  logic [17:0] operand_lambda;
  logic [15:0] operand_rate;

  logic product_valid;
  logic [2:0] product_index;
  logic [25:0] product_low;
  logic [25:0] product_high;
  logic [33:0] product_sum;

  logic pending_clock;
  logic work_clock;

  // access decode
  assign write = access && access_write;
  assign commit = write && (access_address == ADDRESS_COMMIT) && access_write_data[0];
  assign status_clear = write && (access_address == ADDRESS_STATUS) && access_write_data[1];
  assign errors_clear[0] = write && (access_address == ADDRESS_ERRORS0);
  assign errors_clear[1] = write && (access_address == ADDRESS_ERRORS1);

  // shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_lambda <= LAMBDA_RESET;
      shadow_mask <= MASK_RESET;
      shadow_rate <= '0;
    end else if (write) begin
      if (access_address == ADDRESS_LAMBDA) begin
        shadow_lambda <= access_write_data[17:0];
      end
      if (access_address == ADDRESS_MASK) begin
        shadow_mask <= access_write_data[4:0];
      end
      for (int index = 0; index < 6; index++) begin
        if (access_address == ADDRESS_RATE0 + 12'(index)) begin
          shadow_rate[index] <= access_write_data[15:0];
        end
      end
    end
  end

  // pending set, loaded by a commit
  pse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_lambda <= shadow_lambda;
    pending_mask <= shadow_mask;
    pending_rate <= shadow_rate;
  end

  // A commit at the edge of a pass start goes to the following pass, so the
  // start takes the old pending set and the commit counts as no replacement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_replaced <= 1'b0;
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end else if (pass_start) begin
        commit_pending <= 1'b0;
      end
      if (commit && commit_pending && !pass_start) begin
        commit_replaced <= 1'b1;
      end else if (status_clear) begin
        commit_replaced <= 1'b0;
      end
    end
  end

  // error and pass counters
  for (genvar lane = 0; lane < 2; lane++) begin : g_errors
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        errors[lane] <= '0;
      end else if (errors_clear[lane]) begin
        errors[lane] <= {15'd0, error_count[lane]};
      end else if (error_count[lane] && (errors[lane] != 16'hFFFF)) begin
        errors[lane] <= errors[lane] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passes <= '0;
    end else if (pass_done) begin
      passes <= passes + 16'd1;
    end
  end

  // register read
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDRESS_LAMBDA: access_read_data[17:0] = shadow_lambda;
      ADDRESS_MASK: access_read_data[4:0] = shadow_mask;
      ADDRESS_COMMIT: access_read_data[0] = commit_pending;
      ADDRESS_STATUS: access_read_data[3:0] = {realigning, commit_replaced, commit_pending};
      ADDRESS_ERRORS0: access_read_data[15:0] = errors[0];
      ADDRESS_ERRORS1: access_read_data[15:0] = errors[1];
      ADDRESS_PASSES: access_read_data[15:0] = passes;
      default: begin
        for (int index = 0; index < 6; index++) begin
          if (access_address == ADDRESS_RATE0 + 12'(index)) begin
            access_read_data[15:0] = shadow_rate[index];
          end
        end
      end
    endcase
  end

  // context loads at a pass start
  assign load_pending = pass_start && commit_pending;
  assign load_context[0] = pass_start && !pass_parity;
  assign load_context[1] = pass_start && pass_parity;

  for (genvar parity = 0; parity < 2; parity++) begin : g_context
    logic context_clock;
    logic [17:0] lambda;
    logic [4:0] mask;

    pse_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (load_context[parity] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    always_ff @(posedge context_clock) begin
      if (!rst_n) begin
        lambda <= LAMBDA_RESET;
        mask <= MASK_RESET;
      end else if (commit_pending) begin
        lambda <= pending_lambda;
        mask <= pending_mask;
      end else begin
        lambda <= context_lambda[1 - parity];
        mask <= context_mask[1 - parity];
      end
    end

    assign context_lambda[parity] = lambda;
    assign context_mask[parity] = mask;

    // weighted flag costs, copied from the other context or written by the multiplier
    for (genvar flag = 0; flag < 6; flag++) begin : g_flag
      logic flag_clock;
      logic flag_write;
      logic [23:0] flag_cost;

      assign flag_write = product_valid && (work_parity == parity) && (product_index == flag);

      pse_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      ((load_context[parity] && !commit_pending) || flag_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (flag_clock)
      );

      always_ff @(posedge flag_clock) begin
        if (!rst_n) begin
          flag_cost <= '0;
        end else if (flag_write) begin
          flag_cost <= product_sum[33:10];
        end else begin
          flag_cost <= context_flag_cost[1 - parity][flag];
        end
      end

      assign context_flag_cost[parity][flag] = flag_cost;
    end
  end

  assign ctx_lambda = context_lambda;
  assign ctx_mask = context_mask;
  assign ctx_flag_cost = context_flag_cost;

  // multiplier work list, shifted down one rate a cycle
  pse_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (load_pending || work_busy),
    .test_enable (scan_en),
    .gated_clk   (work_clock)
  );

  always_ff @(posedge work_clock) begin
    if (load_pending) begin
      work_rate <= pending_rate;
    end else begin
      work_rate <= {16'd0, work_rate[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_busy <= 1'b0;
      work_parity <= 1'b0;
      work_index <= '0;
    end else if (load_pending) begin
      work_busy <= 1'b1;
      work_parity <= pass_parity;
      work_index <= '0;
    end else if (work_busy) begin
      work_index <= work_index + 3'd1;
      if (work_index == 3'd5) begin
        work_busy <= 1'b0;
      end
    end
  end

  // multiplier operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= work_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (work_busy) begin
      operand_index <= work_index;
      operand_lambda <= context_lambda[work_parity];
      operand_rate <= work_rate[0];
    end
  end

  // two partial products of 18 x 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_index <= operand_index;
      product_low <= operand_lambda * operand_rate[7:0];
      product_high <= operand_lambda * operand_rate[15:8];
    end
  end

  // rounding and scaling, summed into the context register
  assign product_sum = {8'd0, product_low} + {product_high, 8'd0} + 34'd512;

endmodule
