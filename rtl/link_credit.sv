// Link side of the credit manager: receive credit grants and the link reset handshake.
module link_credit #(
  parameter int POSTED_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,                      // port flags only, asserted at once
  input  logic        hub_rst_n,
  input  logic        link_run,                   // synchronized lclk_rst_n

  // LINK RESET HANDSHAKE
  input  logic        flush_ack,
  input  logic        fabric_side_zero,
  input  logic [20:0] credit_shadow,
  output logic        link_active,
  output logic        clear_done,
  output logic        clear,
  output logic        link_ready,                 // port copy
  output logic        link_ready_local,           // copy for the link side's own logic

  // INGRESS EVENTS
  input  logic        posted_command_seen,
  input  logic        nonposted_command_seen,
  input  logic        posted_accept,
  input  logic        nonposted_accept,
  input  logic        posted_data_done,
  input  logic        nonposted_data_done,

  // CROSSING COUNTS
  input  logic [5:0]  posted_freed,
  input  logic [4:0]  nonposted_issued,
  input  logic [8:0]  posted_write_ptr,
  input  logic [8:0]  posted_read_ptr,
  input  logic [8:0]  nonposted_write_ptr,
  input  logic [8:0]  nonposted_read_ptr,

  // STATE FOR INGRESS
  output logic        posted_full,
  output logic        nonposted_full,
  output logic [8:0]  posted_space,
  output logic [8:0]  nonposted_space,
  output logic [5:0]  posted_accept_count,

  // RECEIVE CREDIT PULSES
  output logic        link_rx_crd_pcmd,
  output logic        link_rx_crd_pdat,
  output logic        link_rx_crd_npcmd,
  output logic        link_rx_crd_npdat
);

  typedef enum logic [1:0] {
    LINK_REQUEST = 2'd0,
    LINK_CLEARED = 2'd1,
    LINK_RUN = 2'd2
  } link_state_t;

  // HANDSHAKE
  // The state survives a link reset, which it sees through link_run.
  link_state_t state;
  link_state_t state_next;
  logic        take_limits;
  logic [4:0]  limit_pcmd;
  logic [3:0]  limit_npcmd;
  logic [5:0]  limit_pdat;
  logic [5:0]  limit_npdat;

  always_comb begin
    state_next = state;
    case (state)
      LINK_REQUEST: begin
        if (flush_ack && link_run) begin
          state_next = LINK_CLEARED;
        end
      end
      LINK_CLEARED: begin
        if (!flush_ack && link_run && fabric_side_zero) begin
          state_next = LINK_RUN;
        end
      end
      LINK_RUN: begin
        if (!link_run) begin
          state_next = LINK_REQUEST;
        end
      end
      default: begin
        state_next = LINK_REQUEST;
      end
    endcase
  end

  assign clear = (state == LINK_REQUEST) & (state_next == LINK_CLEARED);

  // The fabric side stops loading the shadow before it drops flush_ack.
  assign take_limits = (state == LINK_CLEARED) & (state_next == LINK_RUN);

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      state <= LINK_REQUEST;
      link_active <= 1'b0;
      clear_done <= 1'b0;
      limit_pcmd <= 5'd0;
      limit_npcmd <= 4'd0;
      limit_pdat <= 6'd0;
      limit_npdat <= 6'd0;
    end else begin
      state <= state_next;
      link_active <= (state_next == LINK_RUN);
      clear_done <= (state_next == LINK_CLEARED);
      if (take_limits) begin
        limit_pcmd <= credit_shadow[4:0];
        limit_npcmd <= credit_shadow[8:5];
        limit_pdat <= credit_shadow[14:9];
        limit_npdat <= credit_shadow[20:15];
      end
    end
  end

  // The port flag falls with the lclk reset itself, and the link side's own copy at an lclk edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= (state == LINK_RUN) & link_run;
    end
  end

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      link_ready_local <= 1'b0;
    end else begin
      link_ready_local <= (state == LINK_RUN) & link_run;
    end
  end

  // QUEUE OCCUPANCY
  logic [5:0] posted_in_use;
  logic [4:0] nonposted_accepted;
  logic [4:0] nonposted_in_use;
  logic [8:0] posted_used;
  logic [8:0] nonposted_used;

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      posted_accept_count <= 6'd0;
      nonposted_accepted <= 5'd0;
    end else if (clear) begin
      posted_accept_count <= 6'd0;
      nonposted_accepted <= 5'd0;
    end else begin
      posted_accept_count <= posted_accept_count + 6'(posted_accept);
      nonposted_accepted <= nonposted_accepted + 5'(nonposted_accept);
    end
  end

  assign posted_in_use = posted_accept_count - posted_freed;
  assign nonposted_in_use = nonposted_accepted - nonposted_issued;
  assign posted_full = (posted_in_use >= 6'(POSTED_DEPTH));
  assign nonposted_full = (nonposted_in_use >= 5'd8);
  assign posted_used = posted_write_ptr - posted_read_ptr;
  assign nonposted_used = nonposted_write_ptr - nonposted_read_ptr;
  assign posted_space = 9'd256 - posted_used;
  assign nonposted_space = 9'd256 - nonposted_used;

  // GRANTS
  // A data credit is granted only while 8 beats stay free beyond those promised to
  // credits that the link layer still holds.
  logic       granting;
  logic [4:0] held_pcmd;
  logic [3:0] held_npcmd;
  logic [5:0] held_pdat;
  logic [5:0] held_npdat;
  logic       grant_pcmd;
  logic       grant_npcmd;
  logic       grant_pdat;
  logic       grant_npdat;

  assign granting = link_ready_local & (state == LINK_RUN);
  assign grant_pcmd = granting & ({1'b0, held_pcmd} + posted_in_use < {1'b0, limit_pcmd});
  assign grant_npcmd = granting & ({1'b0, held_npcmd} + nonposted_in_use < {1'b0, limit_npcmd});
  assign grant_pdat = granting & (held_pdat < limit_pdat)
                    & ({1'b0, posted_space} >= {1'b0, held_pdat + 6'd1, 3'd0});
  assign grant_npdat = granting & (held_npdat < limit_npdat)
                     & ({1'b0, nonposted_space} >= {1'b0, held_npdat + 6'd1, 3'd0});

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      held_pcmd <= 5'd0;
      held_npcmd <= 4'd0;
      held_pdat <= 6'd0;
      held_npdat <= 6'd0;
    end else if (!link_run) begin
      held_pcmd <= 5'd0;
      held_npcmd <= 4'd0;
      held_pdat <= 6'd0;
      held_npdat <= 6'd0;
    end else begin
      held_pcmd <= credit_step5(held_pcmd, grant_pcmd, posted_command_seen);
      held_npcmd <= 4'(credit_step5(5'(held_npcmd), grant_npcmd, nonposted_command_seen));
      held_pdat <= credit_step6(held_pdat, grant_pdat, posted_data_done);
      held_npdat <= credit_step6(held_npdat, grant_npdat, nonposted_data_done);
    end
  end

  // PORT PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rx_crd_pcmd <= 1'b0;
      link_rx_crd_npcmd <= 1'b0;
      link_rx_crd_pdat <= 1'b0;
      link_rx_crd_npdat <= 1'b0;
    end else begin
      link_rx_crd_pcmd <= grant_pcmd;
      link_rx_crd_npcmd <= grant_npcmd;
      link_rx_crd_pdat <= grant_pdat;
      link_rx_crd_npdat <= grant_npdat;
    end
  end

  // A packet sent without a credit never takes the count below zero.
  function automatic logic [4:0] credit_step5(input logic [4:0] held, input logic grant, input logic used);
    logic [4:0] result;
    result = held;
    if (grant && !used) begin
      result = held + 5'd1;
    end else if (!grant && used && held != 5'd0) begin
      result = held - 5'd1;
    end
    return result;
  endfunction

  function automatic logic [5:0] credit_step6(input logic [5:0] held, input logic grant, input logic used);
    logic [5:0] result;
    result = held;
    if (grant && !used) begin
      result = held + 6'd1;
    end else if (!grant && used && held != 6'd0) begin
      result = held - 6'd1;
    end
    return result;
  endfunction

endmodule
