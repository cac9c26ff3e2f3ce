// ============================================================================
// btrack_unit.sv          bottom edge search, gate tracking and velocity
// ============================================================================

module btrack_unit
  import loksa_pkg::*;
 #(parameter int NUM_LANES = 4) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  meas_cfg_t                   cfg,
  input  logic                        cfg_applied,
  input  logic                        ping_start,
  input  logic [NUM_LANES-1:0]        p_valid,
  input  logic [NUM_LANES-1:0][1:0]   p_beam,
  input  logic [NUM_LANES-1:0][23:0]  p_range,
  input  logic [NUM_LANES-1:0][23:0]  p_r1_re, p_r1_im,
  input  logic [NUM_LANES-1:0][23:0]  p_power,
  output logic [15:0]                 bt_gate,
  output logic [15:0]                 bt_gate_next,
  output logic                        cordic_req,
  output logic                        cordic_busy,
  output logic signed [31:0]          cordic_x, cordic_y,
  output logic [1:0]                  cordic_tag,
  input  logic                        cordic_res_valid,
  input  logic [1:0]                  cordic_res_tag,
  input  logic signed [15:0]          cordic_res_angle,
  output logic                        bt_valid,
  output logic                        bt_ok,
  output logic [3:0][15:0]            bt_vel,
  output logic [15:0]                 bt_edge,
  output logic [3:0]                  bt_found,
  output logic                        bt_lock,
  output logic                        busy);

  function automatic int lane_of(input int beam);
    int lane;
    lane = 0;
    for (int l = 0; l < NUM_LANES; l++)
      if ((4 * l) / NUM_LANES <= beam)
        lane = l;
    return lane;
  endfunction

  // ==========================================================================
  // Gate window
  // ==========================================================================

  logic [16:0] gate_last;
  logic [15:0] gate_before;
  logic        gate_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_last   <= '0;
      gate_before <= '0;
      gate_zero   <= 1'b1;
    end else begin
      gate_last   <= {1'b0, bt_gate} + {1'b0, cfg.bt_len} - 17'd1;
      gate_before <= bt_gate - 16'd1;
      gate_zero   <= bt_gate == 16'd0;
    end
  end

  // Ranges of a beam step by one from 0, so the start of the gate is
  // predicted from the product before it. This keeps a 24-bit compare out of
  // the enables, which fan out to every bit of a beam's sums.
  logic [NUM_LANES-1:0]        in_valid;
  logic [NUM_LANES-1:0]        before_start;
  logic [NUM_LANES-1:0]        at_end;
  logic [NUM_LANES-1:0]        loud;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      in_valid[l]     = p_valid[l] & cfg.bt_en;
      before_start[l] = ~gate_zero & (p_range[l] == {8'd0, gate_before});
      at_end[l]       = p_range[l] == {7'd0, gate_last};
      loud[l]         = p_power[l][23:8] >= cfg.bt_thresh;
    end
  end

  // ==========================================================================
  // Edge search and sums
  // ==========================================================================

  // A sum is held as (high + pending) * 2^24 + low. The carry and the sign
  // of each product go into pending and reach the high part one cycle later,
  // so no carry runs through all 41 bits at once. The parts stay 0 until the
  // edge, so the edge sample goes through the same adder as the rest.
  logic [3:0]             found;
  logic [3:0]             done;
  logic [3:0]             in_gate;
  logic [3:0]             fresh;
  logic [3:0]             start_next;
  logic [3:0]             sent;
  logic [3:0]             summing;
  logic [3:0][16:0]       edge_range;
  logic [3:0][23:0]       re_low;
  logic [3:0][16:0]       re_high;
  logic [3:0][16:0]       re_high_next;
  logic [3:0][1:0]        re_pending;
  logic [3:0][23:0]       im_low;
  logic [3:0][16:0]       im_high;
  logic [3:0][16:0]       im_high_next;
  logic [3:0][1:0]        im_pending;
  logic                   started;
  logic                   gate_clear;

  for (genvar b = 0; b < 4; b++) begin : g_beam
    localparam int LANE = lane_of(b);

    logic        hit;
    logic        take;
    logic [24:0] re_add;
    logic [24:0] im_add;
    logic        re_sign;
    logic        im_sign;
    logic        keep;

    assign hit     = in_valid[LANE] & (p_beam[LANE] == 2'(b)) & ~done[b];
    assign take    = hit & ((fresh[b] ? gate_zero : start_next[b]) | in_gate[b]);
    assign re_sign = p_r1_re[LANE][23];
    assign im_sign = p_r1_im[LANE][23];
    assign re_add  = {1'b0, re_low[b]} + {1'b0, p_r1_re[LANE]};
    assign im_add  = {1'b0, im_low[b]} + {1'b0, p_r1_im[LANE]};

    assign keep            = found[b] | loud[LANE];
    assign summing[b]      = take;
    assign re_high_next[b] = re_high[b] + {{15{re_pending[b][1]}}, re_pending[b]};
    assign im_high_next[b] = im_high[b] + {{15{im_pending[b][1]}}, im_pending[b]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        found[b]      <= 1'b0;
        done[b]       <= 1'b0;
        in_gate[b]    <= 1'b0;
        fresh[b]      <= 1'b1;
        start_next[b] <= 1'b0;
      end else if (gate_clear) begin
        found[b]   <= 1'b0;
        done[b]    <= 1'b0;
        in_gate[b] <= 1'b0;
        fresh[b]   <= 1'b1;
      end else if (hit) begin
        in_gate[b]    <= take & ~at_end[LANE];
        done[b]       <= at_end[LANE];
        fresh[b]      <= 1'b0;
        start_next[b] <= before_start[LANE];
        if (take && loud[LANE])
          found[b] <= 1'b1;
      end
    end

    // Sum parts fall back to 0 on their own once found is cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_range[b] <= '0;
        re_low[b]     <= '0;
        re_high[b]    <= '0;
        re_pending[b] <= '0;
        im_low[b]     <= '0;
        im_high[b]    <= '0;
        im_pending[b] <= '0;
      end else begin
        if (take && loud[LANE] && !found[b])
          edge_range[b] <= p_range[LANE][16:0];

        if (take) begin
          re_low[b] <= re_add[23:0] & {24{keep}};
          im_low[b] <= im_add[23:0] & {24{keep}};
        end else begin
          re_low[b] <= re_low[b] & {24{found[b]}};
          im_low[b] <= im_low[b] & {24{found[b]}};
        end

        if (take && keep) begin
          re_pending[b] <= {1'b0, re_add[24]} - {1'b0, re_sign};
          im_pending[b] <= {1'b0, im_add[24]} - {1'b0, im_sign};
        end else begin
          re_pending[b] <= '0;
          im_pending[b] <= '0;
        end

        re_high[b] <= re_high_next[b] & {17{found[b]}};
        im_high[b] <= im_high_next[b] & {17{found[b]}};
      end
    end
  end

  logic any_hit;

  assign any_hit = |summing;

  // ==========================================================================
  // CORDIC requests
  // ==========================================================================

  // A beam goes to the CORDIC as soon as its own gate is complete, so only
  // the beams that finish last wait for each other.
  logic [3:0]  ready_beams;
  logic [3:0]  pick;
  logic        send;
  logic        result_wait;
  logic [2:0]  outstanding;

  assign ready_beams = done & found & ~sent & {4{~result_wait}};
  assign send        = |ready_beams;

  always_comb begin
    pick = '0;
    for (int b = 3; b >= 0; b--)
      if (ready_beams[b])
        pick = 4'(1 << b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_req <= 1'b0;
      cordic_tag <= 2'd0;
      cordic_x   <= '0;
      cordic_y   <= '0;
      sent       <= '0;
    end else begin
      cordic_req <= send;
      if (gate_clear)
        sent <= '0;
      else
        sent <= sent | pick;
      if (send) begin
        cordic_tag <= {pick[3] | pick[2], pick[3] | pick[1]};
        cordic_x   <= '0;
        cordic_y   <= '0;
        for (int b = 0; b < 4; b++) begin
          if (pick[b]) begin
            cordic_x <= {re_high_next[b][15:0], re_low[b][23:8]};
            cordic_y <= {im_high_next[b][15:0], im_low[b][23:8]};
          end
        end
      end
    end
  end

  // Smallest edge, in two steps: pairs are compared every cycle and the last
  // compare is made when the gate closes, by which time every edge is fixed.
  logic [1:0]        pair_found;
  logic [1:0][16:0]  pair_edge;
  logic [16:0]       edge_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_found <= '0;
      pair_edge  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_found[p] <= found[2 * p] | found[2 * p + 1];
        if (found[2 * p] && (!found[2 * p + 1] || edge_range[2 * p] < edge_range[2 * p + 1]))
          pair_edge[p] <= edge_range[2 * p];
        else
          pair_edge[p] <= edge_range[2 * p + 1];
      end
    end
  end

  always_comb begin
    if (pair_found[0] && (!pair_found[1] || pair_edge[0] < pair_edge[1]))
      edge_min = pair_edge[0];
    else
      edge_min = pair_edge[1];
  end

  // ==========================================================================
  // Gate completion
  // ==========================================================================

  logic       all_done;
  logic       unsent;
  logic       gate_closed;
  logic       clear_due;
  logic       close_now;
  logic [3:0] result_found;
  logic [16:0] result_edge;
  logic       finish;
  logic       scale_last;

  assign all_done   = &done;
  assign unsent     = |(done & found & ~sent);
  assign close_now  = all_done & ~unsent & ~gate_closed & ~result_wait;
  assign gate_clear = (ping_start | clear_due) & ~unsent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      gate_closed  <= 1'b0;
      clear_due    <= 1'b0;
      result_wait  <= 1'b0;
      result_found <= '0;
      result_edge  <= '0;
    end else begin
      clear_due <= (ping_start | clear_due) & unsent;
      if (gate_clear) begin
        started     <= 1'b0;
        gate_closed <= 1'b0;
      end else begin
        if (any_hit)
          started <= 1'b1;
        if (close_now)
          gate_closed <= 1'b1;
      end
      if (close_now) begin
        result_wait  <= 1'b1;
        result_found <= found;
        result_edge  <= edge_min;
      end else if (finish) begin
        result_wait <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Velocity scale
  // ==========================================================================

  // The scale is frozen while a gate is in progress, because a new set can
  // become active before the last results of the old one are out.
  logic [20:0] scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scale <= '0;
    else if (!busy)
      scale <= cfg.lag_mult * cfg.vel_scale;
  end

  // Booth rows of angle times scale, sign bits inverted and corrected by BIAS
  localparam logic [36:0] BIAS = 37'(-(37'd21845 << 22));
  localparam int PP_ROWS = 10;

  logic [PP_ROWS-1:0][36:0] pp_rows;
  logic [1:0][36:0]         product_rows;

  always_comb begin
    logic [PP_ROWS-1:0][36:0] work;
    logic [PP_ROWS-1:0][36:0] next;
    logic [2:0]               group;
    logic                     neg;
    logic                     one;
    logic                     two;
    logic [22:0]              magnitude;
    logic [22:0]              pp;
    int                       count;

    pp_rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      group = {cordic_res_angle[2 * k + 1], cordic_res_angle[2 * k],
               k == 0 ? 1'b0 : cordic_res_angle[(2 * k - 1) % 16]};
      neg = group[2] & ~(group[1] & group[0]);
      one = group[1] ^ group[0];
      two = (group == 3'b100) | (group == 3'b011);
      magnitude = ({23{one}} & {2'b00, scale}) | ({23{two}} & {1'b0, scale, 1'b0});
      pp = magnitude ^ {23{neg}};
      pp_rows[k] = 37'({~pp[22], pp[21:0]}) << (2 * k);
      pp_rows[8][2 * k] = neg;
    end
    pp_rows[9] = BIAS;

    work = pp_rows;
    count = PP_ROWS;
    while (count > 2) begin
      next = '0;
      for (int g = 0; g < count / 3; g++) begin
        next[2 * g]     = work[3 * g] ^ work[3 * g + 1] ^ work[3 * g + 2];
        next[2 * g + 1] = ((work[3 * g] & work[3 * g + 1]) | (work[3 * g] & work[3 * g + 2])
                          | (work[3 * g + 1] & work[3 * g + 2])) << 1;
      end
      for (int g = 3 * (count / 3); g < count; g++)
        next[g - count / 3] = work[g];
      work = next;
      count = 2 * (count / 3) + count % 3;
    end
    product_rows[0] = work[0];
    product_rows[1] = work[1];
  end

  logic             product_valid;
  logic [1:0]       product_tag;
  logic [1:0][36:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tag   <= 2'd0;
      product       <= '0;
    end else begin
      product_valid <= cordic_res_valid;
      product_tag   <= cordic_res_tag;
      product       <= product_rows;
    end
  end

  // Divide by 2^16: low half to a carry, upper half added
  logic [16:0] low_add;
  logic        upper_valid;
  logic [1:0]  upper_tag;
  logic [20:0] upper_sum;
  logic        upper_cin;

  assign low_add = {1'b0, product[0][15:0]} + {1'b0, product[1][15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      upper_tag   <= 2'd0;
      upper_sum   <= '0;
      upper_cin   <= 1'b0;
    end else begin
      upper_valid <= product_valid;
      upper_tag   <= product_tag;
      upper_sum   <= product[0][36:16] + product[1][36:16];
      upper_cin   <= low_add[16];
    end
  end

  logic signed [20:0] velocity;
  logic [15:0]        limited;

  assign velocity = upper_sum + 21'(upper_cin);

  always_comb begin
    if (velocity > 21'sd32767)
      limited = 16'h7FFF;
    else if (velocity < -21'sd32767)
      limited = 16'h8001;
    else
      limited = velocity[15:0];
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [16:0] edge_lead;

  assign scale_last = upper_valid & (outstanding == 3'd1);
  assign finish     = result_wait & ((outstanding == 3'd0) | scale_last);
  assign edge_lead  = result_edge > {1'b0, cfg.bt_lead} ? result_edge - {1'b0, cfg.bt_lead} : 17'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      bt_valid    <= 1'b0;
      bt_ok       <= 1'b0;
      bt_vel      <= '0;
      bt_edge     <= '0;
      bt_found    <= '0;
      bt_lock     <= 1'b0;
    end else begin
      outstanding <= outstanding + 3'(send) - 3'(upper_valid);
      bt_valid    <= finish;
      for (int b = 0; b < 4; b++) begin
        if (upper_valid && upper_tag == 2'(b))
          bt_vel[b] <= limited;
        else if (finish && !result_found[b])
          bt_vel[b] <= '0;
      end
      if (finish) begin
        bt_ok    <= &result_found;
        bt_lock  <= &result_found;
        bt_found <= result_found;
        if (result_found == 4'd0)
          bt_edge <= '0;
        else if (result_edge[16])
          bt_edge <= 16'hFFFF;
        else
          bt_edge <= result_edge[15:0];
      end
    end
  end

  // ==========================================================================
  // Gate tracking
  // ==========================================================================

  // A result that arrives after the next ping has started still sets that
  // ping's gate, because the ping cannot have reached its gate yet. A commit
  // in between takes precedence.
  logic result_owed;
  logic steer_late;
  logic steer_cancel;
  logic steer;
  logic [15:0] steered;
  logic [15:0] next_gate;

  assign bt_gate_next = next_gate;
  assign result_owed = (all_done & ~gate_closed) | result_wait;
  assign steer       = finish & ~steer_cancel & (|result_found);
  assign steered     = edge_lead[16] ? 16'hFFFF : edge_lead[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bt_gate      <= '0;
      next_gate  <= '0;
      steer_late   <= 1'b0;
      steer_cancel <= 1'b0;
    end else begin
      if (finish) begin
        steer_late   <= 1'b0;
        steer_cancel <= 1'b0;
      end else begin
        if (ping_start && result_owed)
          steer_late <= 1'b1;
        if (cfg_applied && result_owed)
          steer_cancel <= 1'b1;
      end

      if (cfg_applied) begin
        bt_gate     <= cfg.bt_start;
        next_gate <= cfg.bt_start;
      end else if (steer) begin
        next_gate <= steered;
        if (ping_start || steer_late)
          bt_gate <= steered;
      end else if (ping_start) begin
        bt_gate <= next_gate;
      end
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = (started & ~gate_closed) | (|(done & ~sent & found)) | result_wait
              | cordic_req | product_valid | upper_valid | bt_valid | (outstanding != 3'd0);

  // The shared CORDIC needs the estimator's clock from a request until its
  // result has left the upper stage here. Both terms are register outputs,
  // so the estimator's clock gate, which is clocked ahead of the flops that
  // it feeds, takes no logic from this unit.
  assign cordic_busy = cordic_req | (outstanding != 3'd0);

endmodule
