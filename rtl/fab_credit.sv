// Fabric side of the credit manager: request and probe credits and the link reset flush.
module fab_credit #(
  parameter int POSTED_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,                 // fclk_rst_n, released with the fabric

  // FABRIC CREDIT PULSES
  input  logic        fab_req_crd_p,
  input  logic        fab_req_crd_np,
  input  logic        fab_prb_crd,
  input  logic        use_posted,
  input  logic        use_nonposted,
  input  logic        use_probe,
  output logic        posted_credit,
  output logic        nonposted_credit,
  output logic        probe_credit,

  // LINK RESET HANDSHAKE
  input  logic        link_active,
  input  logic        clear_done,
  input  logic        link_side_zero,
  input  logic        drained,
  input  logic [31:0] credit_init,
  output logic        flush_ack,
  output logic [20:0] credit_shadow,
  output logic        normal,
  output logic        flush,
  output logic        clear,
  output logic        link_reset_event
);

  // FABRIC CREDITS
  logic       posted_pulse;
  logic       nonposted_pulse;
  logic       probe_pulse;
  logic [7:0] posted_count;
  logic [7:0] nonposted_count;
  logic [7:0] probe_count;

  // The fabric leaves reset with the hub and may grant in the first cycle after the release,
  // so the pulses and counts use the port reset rather than the synchronizer's.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      posted_pulse <= 1'b0;
      nonposted_pulse <= 1'b0;
      probe_pulse <= 1'b0;
      posted_count <= 8'd0;
      nonposted_count <= 8'd0;
      probe_count <= 8'd0;
    end else begin
      posted_pulse <= fab_req_crd_p;
      nonposted_pulse <= fab_req_crd_np;
      probe_pulse <= fab_prb_crd;
      posted_count <= credit_step(posted_count, posted_pulse, use_posted);
      nonposted_count <= credit_step(nonposted_count, nonposted_pulse, use_nonposted);
      probe_count <= credit_step(probe_count, probe_pulse, use_probe);
    end
  end

  assign posted_credit = (posted_count != 8'd0);
  assign nonposted_credit = (nonposted_count != 8'd0);
  assign probe_credit = (probe_count != 8'd0);

  function automatic logic [7:0] credit_step(input logic [7:0] count, input logic grant, input logic used);
    logic [7:0] result;
    result = count;
    if (grant && !used && count != 8'hFF) begin
      result = count + 8'd1;
    end else if (!grant && used) begin
      result = count - 8'd1;
    end
    return result;
  endfunction

  // FLUSH STATE
  typedef enum logic [1:0] {
    FABRIC_FLUSH = 2'd0,
    FABRIC_ACK = 2'd1,
    FABRIC_RESUME = 2'd2,
    FABRIC_NORMAL = 2'd3
  } fabric_state_t;

  fabric_state_t state;
  fabric_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      FABRIC_FLUSH: begin
        if (drained) begin
          state_next = FABRIC_ACK;
        end
      end
      FABRIC_ACK: begin
        if (clear_done && link_side_zero) begin
          state_next = FABRIC_RESUME;
        end
      end
      FABRIC_RESUME: begin
        if (link_active && !clear_done) begin
          state_next = FABRIC_NORMAL;
        end
      end
      default: begin
        if (!link_active) begin
          state_next = FABRIC_FLUSH;
        end
      end
    endcase
  end

  assign normal = (state == FABRIC_NORMAL);
  assign flush = (state == FABRIC_FLUSH);

  // The clear is a register in the first acknowledge cycle, because it resets every crossing
  // pointer and the drain check behind it is deep. The acknowledge leaves with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= (state == FABRIC_FLUSH) & drained;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FABRIC_FLUSH;
      flush_ack <= 1'b0;
      credit_shadow <= '0;
      link_reset_event <= 1'b0;
    end else begin
      state <= state_next;
      flush_ack <= (state == FABRIC_ACK);
      link_reset_event <= (state == FABRIC_NORMAL) & ~link_active;
      // The shadow follows CREDIT_INIT until the acknowledge ends, and the link side takes it
      // only once the synchronized flush_ack has fallen.
      if (state == FABRIC_FLUSH || state == FABRIC_ACK) begin
        credit_shadow <= {clamp6(credit_init[29:24], 6'd32), clamp6(credit_init[21:16], 6'd32),
                          clamp4(credit_init[11:8], 4'd8), clamp5(credit_init[4:0], 5'(POSTED_DEPTH))};
      end
    end
  end

  // A value of 0 or above the maximum gives the maximum.
  function automatic logic [5:0] clamp6(input logic [5:0] value, input logic [5:0] maximum);
    return (value == 6'd0 || value > maximum) ? maximum : value;
  endfunction

  function automatic logic [4:0] clamp5(input logic [4:0] value, input logic [4:0] maximum);
    return (value == 5'd0 || value > maximum) ? maximum : value;
  endfunction

  function automatic logic [3:0] clamp4(input logic [3:0] value, input logic [3:0] maximum);
    return (value == 4'd0 || value > maximum) ? maximum : value;
  endfunction

endmodule
