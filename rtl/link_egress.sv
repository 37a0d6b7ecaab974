// Link transmit port: response headers and data beats from the response buffer.
module link_egress
  import issoire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                      // port registers only, asserted at once
  input  logic        hub_rst_n,
  input  logic        link_run,                   // synchronized lclk_rst_n
  input  logic        link_ready_local,

  // LINK TRANSMIT PORT
  output logic        link_tx_valid,
  output logic        link_tx_ctl,
  output logic [63:0] link_tx_data,
  output logic        link_tx_poison,
  input  logic        link_tx_crd_cmd,
  input  logic        link_tx_crd_dat,

  // RESPONSE CROSSINGS
  input  logic        release_empty,
  input  logic [21:0] release_data,
  output logic        release_pop,
  input  logic        slot_full,
  output logic        slot_push,
  output logic [4:0]  slot_push_data,

  // RESPONSE BUFFER READ PORT
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [79:0] read_data,

  // EVENTS
  output logic        corrected_event,
  output logic        poison_event
);

  // RESPONSE CREDITS
  logic       credit_cmd_pulse;
  logic       credit_dat_pulse;
  logic [7:0] cmd_credits;
  logic [7:0] dat_credits;
  logic       send_header;
  logic       header_read;

  // Pulses are counted only while link_ready is 1.
  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      credit_cmd_pulse <= 1'b0;
      credit_dat_pulse <= 1'b0;
    end else if (!link_run) begin
      credit_cmd_pulse <= 1'b0;
      credit_dat_pulse <= 1'b0;
    end else begin
      credit_cmd_pulse <= link_tx_crd_cmd & link_ready_local;
      credit_dat_pulse <= link_tx_crd_dat & link_ready_local;
    end
  end

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      cmd_credits <= 8'd0;
      dat_credits <= 8'd0;
    end else if (!link_run) begin
      cmd_credits <= 8'd0;
      dat_credits <= 8'd0;
    end else begin
      if (credit_cmd_pulse && !send_header) begin
        cmd_credits <= (cmd_credits == 8'hFF) ? cmd_credits : cmd_credits + 8'd1;
      end else if (!credit_cmd_pulse && send_header) begin
        cmd_credits <= cmd_credits - 8'd1;
      end
      if (credit_dat_pulse && !(send_header && header_read)) begin
        dat_credits <= (dat_credits == 8'hFF) ? dat_credits : dat_credits + 8'd1;
      end else if (!credit_dat_pulse && send_header && header_read) begin
        dat_credits <= dat_credits - 8'd1;
      end
    end
  end

  // PREFETCHED RELEASE
  // The next release waits here so that its header follows the last beat of the current one.
  logic        next_valid;
  logic [21:0] next_release;
  logic        next_read;
  logic [4:0]  next_unit;
  logic [4:0]  next_src_tag;
  logic [2:0]  next_count;
  logic [2:0]  next_offset;
  logic [4:0]  next_slot;

  assign next_read = next_release[0];
  assign next_unit = next_release[5:1];
  assign next_src_tag = next_release[10:6];
  assign next_count = next_release[13:11];
  assign next_offset = next_release[16:14];
  assign next_slot = next_release[21:17];

  assign release_pop = link_ready_local & ~release_empty & (~next_valid | send_header);

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      next_valid <= 1'b0;
      next_release <= '0;
    end else if (!link_run) begin
      next_valid <= 1'b0;
      next_release <= '0;
    end else if (release_pop) begin
      next_valid <= 1'b1;
      next_release <= release_data;
    end else if (send_header) begin
      next_valid <= 1'b0;
    end
  end

  // BEAT SCHEDULE
  logic       current_active;
  logic [3:0] beats_left;
  logic [2:0] beat_addr;
  logic [4:0] current_slot;
  logic       send_beat;
  logic       last_beat;

  assign header_read = next_read;
  assign send_beat = current_active;
  assign last_beat = send_beat & (beats_left == 4'd1);
  assign send_header = link_ready_local & ~current_active & next_valid & (cmd_credits != 8'd0)
                     & (~next_read | ((dat_credits != 8'd0) & ~slot_full));

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      current_active <= 1'b0;
      beats_left <= 4'd0;
      beat_addr <= 3'd0;
      current_slot <= 5'd0;
    end else if (!link_run) begin
      current_active <= 1'b0;
      beats_left <= 4'd0;
      beat_addr <= 3'd0;
      current_slot <= 5'd0;
    end else if (send_header) begin
      current_active <= next_read;
      beats_left <= {1'b0, next_count} + 4'd1;
      beat_addr <= next_offset;
      current_slot <= next_slot;
    end else if (send_beat) begin
      beats_left <= beats_left - 4'd1;
      beat_addr <= beat_addr + 3'd1;
      if (last_beat) begin
        current_active <= 1'b0;
      end
    end
  end

  assign read_enable = send_beat;
  assign read_addr = {current_slot, beat_addr};
  assign slot_push = last_beat;
  assign slot_push_data = current_slot;

  // TRANSMIT PIPELINE
  logic        s1_valid;
  logic        s1_header;
  logic [63:0] s1_header_data;
  logic        s2_valid;
  logic        s2_header;
  logic [63:0] s2_header_data;
  logic [79:0] buffer_word;
  logic [63:0] header;

  assign header = {47'd0, next_count, next_src_tag, next_unit, 1'b0,
                   next_read ? KIND_READ_RESPONSE : KIND_TARGET_DONE};

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      s1_valid <= 1'b0;
      s1_header <= 1'b0;
      s2_valid <= 1'b0;
      s2_header <= 1'b0;
    end else if (!link_run) begin
      s1_valid <= 1'b0;
      s1_header <= 1'b0;
      s2_valid <= 1'b0;
      s2_header <= 1'b0;
    end else begin
      s1_valid <= send_header | send_beat;
      s1_header <= send_header;
      s2_valid <= s1_valid;
      s2_header <= s1_header;
    end
  end

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      s1_header_data <= '0;
      s2_header_data <= '0;
      buffer_word <= '0;
    end else begin
      s1_header_data <= header;
      s2_header_data <= s1_header_data;
      buffer_word <= read_data;
    end
  end

  // DECODE AND OUTPUT REGISTERS
  logic [71:0] payload;
  logic        corrected;
  logic        uncorrectable;
  logic        s2_data;

  secded_dec u_decode (
    .word          (buffer_word),
    .payload       (payload),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign s2_data = s2_valid & ~s2_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_ctl <= 1'b0;
      link_tx_data <= '0;
      link_tx_poison <= 1'b0;
    end else begin
      link_tx_valid <= s2_valid;
      link_tx_ctl <= s2_valid & s2_header;
      link_tx_data <= s2_header ? s2_header_data : (s2_data ? payload[63:0] : 64'd0);
      link_tx_poison <= s2_data & uncorrectable;
    end
  end

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      corrected_event <= 1'b0;
      poison_event <= 1'b0;
    end else if (!link_run) begin
      corrected_event <= 1'b0;
      poison_event <= 1'b0;
    end else begin
      corrected_event <= s2_data & corrected;
      poison_event <= s2_data & uncorrectable;
    end
  end

endmodule
