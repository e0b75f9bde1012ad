// ============================================================================
// mrt_sprayer.sv : weighted path table and grant selector
// ============================================================================

module mrt_sprayer (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               init_done,
  input  logic                               tx_enable,
  input  logic [7:0]                         weight_minimum,
  input  logic [7:0]                         weight_maximum,
  input  logic                               tx_req_valid,
  output logic                               tx_req_ready,
  input  logic [mrt_pkg::REQUEST_BITS-1:0]   tx_req,
  output logic                               tx_grant_valid,
  input  logic                               tx_grant_ready,
  output logic [mrt_pkg::GRANT_BITS-1:0]     tx_grant,
  input  logic                               fb_valid,
  output logic                               fb_ready,
  input  logic [8:0]                         fb_data,
  input  logic                               path_write,
  input  logic                               path_read,
  input  logic [5:0]                         path_index,
  input  logic [24:0]                        path_write_data,
  output logic [24:0]                        path_read_data,
  output logic                               no_path
);

  import mrt_pkg::*;


  logic                    request_valid;
  logic                    request_ready;
  logic                    request_hold;
  logic [REQUEST_BITS-1:0] request_data;
  logic                    feedback_valid;
  logic [8:0]              feedback_data;
  logic                    grant_stage_ready;

  logic [15:0]             path_entropy [PATHS];
  logic [7:0]              path_weight [PATHS];
  logic [PATHS-1:0]        path_enabled;
  logic [PATHS-1:0]        path_has_credit;
  logic [PATHS-1:0]        pick_mask;

  logic [PATHS-1:0]        available;
  logic [PATHS-1:0]        available_masked;
  logic [PATHS-1:0]        enabled_masked;
  logic [PATHS-1:0]        credit_pick;
  logic [PATHS-1:0]        enabled_pick;
  logic [PATHS-1:0]        picked;
  logic [PATHS-1:0]        above_picked;
  logic [PATHS-1:0]        available_masked_prefix;
  logic [PATHS-1:0]        available_prefix;
  logic [PATHS-1:0]        enabled_masked_prefix;
  logic [PATHS-1:0]        enabled_prefix;
  logic [PATHS-1:0]        available_masked_above;
  logic [PATHS-1:0]        available_above;
  logic [PATHS-1:0]        enabled_masked_above;
  logic [PATHS-1:0]        enabled_above;
  logic [PATHS-1:0]        credit_above;
  logic [PATHS-1:0]        enabled_above_pick;
  logic                    credit_from_mask;
  logic                    enabled_from_mask;
  logic                    any_available;
  logic                    any_enabled;
  logic                    pick_fire;
  logic                    reload;
  logic [15:0]             picked_entropy;

  logic [5:0]              feedback_path;
  logic [2:0]              feedback_kind;
  logic [7:0]              current_weight;
  logic [7:0]              weight_increased;
  logic [7:0]              weight_eighth_off;
  logic [7:0]              weight_reduced;
  logic [7:0]              weight_halved;
  logic [7:0]              new_weight;
  logic                    feedback_changes;
  logic [PATHS-1:0]        apb_hit;
  logic [PATHS-1:0]        feedback_hit;

  // ---------------------------------------------------------------- request input
  assign any_enabled = |path_enabled;
  assign no_path = ~any_enabled;
  assign request_hold = ~init_done | ~tx_enable | no_path;
  assign request_ready = grant_stage_ready & any_enabled;

  mrt_input_stage #(
    .WIDTH (REQUEST_BITS)
  ) request_stage (
    .clk       (clk),
    .reset     (reset),
    .hold      (request_hold),
    .in_valid  (tx_req_valid),
    .in_ready  (tx_req_ready),
    .in_data   (tx_req),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_data)
  );

  // ---------------------------------------------------------------- pick
  // Two find-next searches run side by side: one over enabled paths with
  // credit and one over all enabled paths. The second one serves the reload
  // cycle, so a reload does not cost a grant.
  assign available = path_enabled & path_has_credit;
  assign any_available = |available;
  assign available_masked = available & pick_mask;
  assign enabled_masked = path_enabled & pick_mask;

  // Each candidate set gives its lowest member and the paths above it from
  // one prefix OR, so the pick loop holds no carry chain.
  mrt_prefix_or #(.WIDTH(PATHS)) available_masked_scan (.in(available_masked), .out(available_masked_prefix));
  mrt_prefix_or #(.WIDTH(PATHS)) available_scan        (.in(available),        .out(available_prefix));
  mrt_prefix_or #(.WIDTH(PATHS)) enabled_masked_scan   (.in(enabled_masked),   .out(enabled_masked_prefix));
  mrt_prefix_or #(.WIDTH(PATHS)) enabled_scan          (.in(path_enabled),     .out(enabled_prefix));

  assign available_masked_above = {available_masked_prefix[PATHS-2:0], 1'b0};
  assign available_above        = {available_prefix[PATHS-2:0], 1'b0};
  assign enabled_masked_above   = {enabled_masked_prefix[PATHS-2:0], 1'b0};
  assign enabled_above          = {enabled_prefix[PATHS-2:0], 1'b0};

  assign credit_from_mask  = available_masked_prefix[PATHS-1];
  assign enabled_from_mask = enabled_masked_prefix[PATHS-1];

  assign credit_pick  = credit_from_mask  ? (available_masked_prefix & ~available_masked_above) : (available_prefix & ~available_above);
  assign enabled_pick = enabled_from_mask ? (enabled_masked_prefix & ~enabled_masked_above) : (enabled_prefix & ~enabled_above);
  assign credit_above  = credit_from_mask  ? available_masked_above : available_above;
  assign enabled_above_pick = enabled_from_mask ? enabled_masked_above : enabled_above;

  assign picked = any_available ? credit_pick : enabled_pick;
  assign pick_fire = request_valid & request_ready;
  assign reload = pick_fire & ~any_available;
  assign above_picked = any_available ? credit_above : enabled_above_pick;

  always_comb begin
    picked_entropy = '0;
    for (int i = 0; i < PATHS; i++)
      picked_entropy = picked_entropy | (path_entropy[i] & {16{picked[i]}});
  end

  // The mask marks the paths at or after the pointer.
  always_ff @(posedge clk) begin
    if (reset)
      pick_mask <= '1;
    else if (pick_fire & picked[PATHS-1])
      pick_mask <= '1;
    else if (pick_fire)
      pick_mask <= above_picked;
  end

  // ---------------------------------------------------------------- grant output
  mrt_output_stage #(
    .WIDTH (GRANT_BITS)
  ) grant_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (pick_fire),
    .in_ready  (grant_stage_ready),
    .in_data   ({picked_entropy, request_data}),
    .out_valid (tx_grant_valid),
    .out_ready (tx_grant_ready),
    .out_data  (tx_grant)
  );

  // ---------------------------------------------------------------- feedback input
  mrt_input_stage #(
    .WIDTH (9)
  ) feedback_stage (
    .clk       (clk),
    .reset     (reset),
    .hold      (~init_done),
    .in_valid  (fb_valid),
    .in_ready  (fb_ready),
    .in_data   (fb_data),
    .out_valid (feedback_valid),
    .out_ready (1'b1),
    .out_data  (feedback_data)
  );

  // ---------------------------------------------------------------- weight update
  assign feedback_path = feedback_data[FEEDBACK_PATH_LSB +: 6];
  assign feedback_kind = feedback_data[FEEDBACK_KIND_LSB +: 3];
  assign feedback_changes = feedback_valid & ~feedback_kind[2];
  assign current_weight = path_weight[feedback_path];

  assign weight_increased = (current_weight >= weight_maximum) ? current_weight : current_weight + 8'd1;
  assign weight_eighth_off = current_weight - {3'd0, current_weight[7:3]};
  assign weight_reduced = (weight_eighth_off < weight_minimum) ? weight_minimum : weight_eighth_off;
  assign weight_halved = ({1'b0, current_weight[7:1]} < weight_minimum) ? weight_minimum : {1'b0, current_weight[7:1]};

  always_comb begin
    case (feedback_kind)
      KIND_CLEAN:   new_weight = weight_increased;
      KIND_ECN:     new_weight = weight_reduced;
      KIND_LOSS:    new_weight = weight_halved;
      KIND_TIMEOUT: new_weight = weight_halved;
      default:      new_weight = current_weight;
    endcase
  end

  // An APB write to the same path in the same cycle takes precedence, and the
  // feedback word is dropped.
  always_comb begin
    for (int i = 0; i < PATHS; i++) begin
      apb_hit[i] = path_write & (path_index == 6'(i));
      feedback_hit[i] = feedback_changes & (feedback_path == 6'(i)) & ~apb_hit[i];
    end
  end

  // ---------------------------------------------------------------- path table
  for (genvar i = 0; i < PATHS; i++) begin : path
    logic        table_clk;
    logic        credit_clk;
    logic        credit_load;
    logic [15:0] entropy;
    logic [7:0]  weight;
    logic        enabled;
    logic [7:0]  credit;
    logic        has_credit;
    logic [7:0]  weight_less_one;

    assign credit_load = pick_fire & (reload | picked[i]);
    assign weight_less_one = (|weight) ? weight - 8'd1 : 8'd0;

    mrt_clock_gate table_gate (
      .clk         (clk),
      .enable      (apb_hit[i] | feedback_hit[i]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    mrt_clock_gate credit_gate (
      .clk         (clk),
      .enable      (credit_load),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    // entropy, weight, enable
    always_ff @(posedge table_clk) begin
      if (reset) begin
        entropy <= '0;
        weight <= 8'd1;
        enabled <= 1'b0;
      end
      else if (apb_hit[i]) begin
        entropy <= path_write_data[15:0];
        weight <= path_write_data[23:16];
        enabled <= path_write_data[24];
      end
      else if (feedback_hit[i]) begin
        weight <= new_weight;
      end
    end

    // A weight of 0 written over APB leaves the credit at 0 when picked on a
    // reload, because weight less one would wrap.
    always_ff @(posedge credit_clk) begin
      if (reset) begin
        credit <= '0;
        has_credit <= 1'b0;
      end
      else if (reload & picked[i]) begin
        credit <= weight_less_one;
        has_credit <= |weight[7:1];
      end
      else if (reload) begin
        credit <= weight;
        has_credit <= |weight;
      end
      else if (credit_load) begin
        credit <= credit - 8'd1;
        has_credit <= |credit[7:1];
      end
    end

    assign path_entropy[i] = entropy;
    assign path_weight[i] = weight;
    assign path_enabled[i] = enabled;
    assign path_has_credit[i] = has_credit;
  end

  // ---------------------------------------------------------------- APB read
  always_ff @(posedge clk) begin
    if (path_read)
      path_read_data <= {path_enabled[path_index], path_weight[path_index], path_entropy[path_index]};
  end

endmodule
