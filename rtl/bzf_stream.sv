module bzf_stream
  import bzf_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  reset_n,
  input  logic                  rng_in_valid,
  input  logic                  rng_in_first,
  input  logic [1:0]            rng_in_pri,
  input  logic [RANGE_BITS-1:0] rng_in_i,
  input  logic [RANGE_BITS-1:0] rng_in_q,
  output logic                  rng_out_valid,
  output logic                  rng_out_first,
  output logic [1:0]            rng_out_pri,
  output logic [RANGE_BITS-1:0] rng_out_i,
  output logic [RANGE_BITS-1:0] rng_out_q,
  input  logic                  run,
  input  logic                  coef_valid,
  input  logic                  ready,
  input  logic [1:0]            ready_pri,
  input  logic                  processed,
  input  logic                  window_done,
  output logic                  xf_rd_en,
  output logic [7:0]            xf_rd_addr,
  output logic                  xf_use,
  output logic                  xf_mix,
  output logic [RANGE_BITS-1:0] xf_c_i,
  output logic [RANGE_BITS-1:0] xf_c_q,
  input  logic [RANGE_BITS-1:0] xf_out_i,
  input  logic [RANGE_BITS-1:0] xf_out_q,
  output logic                  consume,
  output logic                  late_event,
  output logic                  line_overrun,
  output logic                  in_flight
);

  localparam logic [7:0] IDLE_GATE = 8'(GATES);
  localparam logic [7:0] LAST_GATE = 8'(GATES - 1);
  localparam logic [7:0] MIX_GATE = 8'(ECLIPSED);

  logic                       in_valid_q;
  logic                       in_first_q;
  logic [1:0]                 in_pri_q;
  logic [RANGE_BITS-1:0]      in_i_q;
  logic [RANGE_BITS-1:0]      in_q_q;
  logic                       in_use_q;
  logic                       in_mix_q;

  logic [4:1]                 delay_valid_q;
  logic [4:1]                 delay_first_q;
  logic [4:1]                 delay_use_q;
  logic [4:1][1:0]            delay_pri_q;
  logic [4:1][RANGE_BITS-1:0] delay_i_q;
  logic [4:1][RANGE_BITS-1:0] delay_q_q;

  logic                       out_valid_q;
  logic                       out_first_q;
  logic [1:0]                 out_pri_q;
  logic [RANGE_BITS-1:0]      out_i_q;
  logic [RANGE_BITS-1:0]      out_q_q;

  logic [7:0]                 gate_q;
  logic [7:0]                 address_q;
  logic                       armed_q;
  logic                       blending_q;
  logic                       read_q;

  logic                       line_idle;
  logic                       line_ending;
  logic                       first_ok;
  logic                       next_ok;
  logic                       start_blend;
  logic                       use_beat;
  logic                       armed_next;
  logic                       blending_next;
  logic [7:0]                 gate_next;
  logic [7:0]                 address_next;

  // line position
  assign line_idle = gate_q == IDLE_GATE;
  assign line_ending = gate_q >= LAST_GATE;

  // register-only terms, so the port side sees a few gates only
  assign first_ok = armed_q && run && !window_done;
  assign next_ok = blending_q && run && !window_done;

  // use bit decided at E0
  assign start_blend = rng_in_valid && rng_in_first && first_ok && rng_in_pri == ready_pri;
  assign use_beat = rng_in_valid && (rng_in_first ? first_ok && rng_in_pri == ready_pri : next_ok);

  // gate counter, saturating at IDLE_GATE from gate 160 until the next first beat
  always_comb begin
    gate_next = gate_q;
    blending_next = next_ok;
    if (rng_in_valid && rng_in_first) begin
      gate_next = 8'd1;
      blending_next = start_blend;
    end else if (rng_in_valid) begin
      if (!line_idle) gate_next = gate_q + 8'd1;
      blending_next = next_ok && !line_ending;
    end
  end

  // Next-gate prediction: a blended line presents the gate of its next beat, and the address
  // rests at 0 otherwise, so that any first beat finds gate 0 read on its own edge.
  assign address_next = blending_next ? gate_next : 8'd0;

  // A first beat may start a blended line unless one is still below gate 160. Ready clears
  // one edge after the consuming first beat, so that beat's consume also disarms.
  assign armed_next = ready && run && coef_valid && !window_done && !blending_next && !consume;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      gate_q <= IDLE_GATE;
      address_q <= 8'd0;
      armed_q <= 1'b0;
      blending_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      gate_q <= gate_next;
      address_q <= address_next;
      armed_q <= armed_next;
      blending_q <= blending_next;
      read_q <= armed_next || blending_next;
    end
  end

  // six registers from port to port: E0, four delay stages, E5
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      in_use_q <= 1'b0;
      in_mix_q <= 1'b0;
      delay_use_q <= '0;
    end else begin
      in_use_q <= use_beat;
      in_mix_q <= !rng_in_first && gate_q >= MIX_GATE && !line_idle;
      delay_use_q <= {delay_use_q[3:1], in_use_q};
    end
  end

  // Valid and first stay out of reset like the data, so the stages keep shifting the port
  // during reset and the first output after it is the beat launched six cycles before.
  always_ff @(posedge clk_core) begin
    in_valid_q <= rng_in_valid;
    in_first_q <= rng_in_first;
    delay_valid_q <= {delay_valid_q[3:1], in_valid_q};
    delay_first_q <= {delay_first_q[3:1], in_first_q};
    in_pri_q <= rng_in_pri;
    in_i_q <= rng_in_i;
    in_q_q <= rng_in_q;
    delay_pri_q <= {delay_pri_q[3:1], in_pri_q};
    delay_i_q <= {delay_i_q[3:1], in_i_q};
    delay_q_q <= {delay_q_q[3:1], in_q_q};
  end

  // output register: clamped crossfade result or delay stage 4
  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_pri_q <= 2'd0;
      out_i_q <= '0;
      out_q_q <= '0;
    end else begin
      out_valid_q <= delay_valid_q[4];
      out_first_q <= delay_first_q[4];
      out_pri_q <= delay_pri_q[4];
      out_i_q <= delay_use_q[4] ? xf_out_i : delay_i_q[4];
      out_q_q <= delay_use_q[4] ? xf_out_q : delay_q_q[4];
    end
  end

  assign rng_out_valid = out_valid_q;
  assign rng_out_first = out_first_q;
  assign rng_out_pri = out_pri_q;
  assign rng_out_i = out_i_q;
  assign rng_out_q = out_q_q;

  assign xf_rd_en = read_q;
  assign xf_rd_addr = address_q;
  assign xf_use = in_use_q;
  assign xf_mix = in_mix_q;
  assign xf_c_i = in_i_q;
  assign xf_c_q = in_q_q;

  // line bookkeeping, one cycle after E0
  assign consume = in_valid_q && in_first_q && in_use_q;
  assign late_event = in_valid_q && in_first_q && !in_use_q && run && processed;
  assign line_overrun = window_done && blending_q;
  assign in_flight = in_use_q || (|delay_use_q);

endmodule
