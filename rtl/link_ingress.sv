// Link receive port: command decode, checks, SEC-DED coding and inbound buffer writes.
module link_ingress
  import issoire_pkg::*;
(
  input  logic        clk,
  input  logic        hub_rst_n,
  input  logic        link_run,                   // synchronized lclk_rst_n

  // LINK RECEIVE PORT
  input  logic        link_rx_valid,
  input  logic        link_rx_ctl,
  input  logic [63:0] link_rx_data,
  input  logic        link_ready_local,

  // CREDIT STATE
  input  logic        posted_full,
  input  logic        nonposted_full,
  input  logic [8:0]  posted_space,
  input  logic [8:0]  nonposted_space,
  input  logic [5:0]  posted_accept_count,
  output logic        posted_command_seen,
  output logic        nonposted_command_seen,
  output logic        posted_accept,
  output logic        nonposted_accept,
  output logic        posted_data_done,
  output logic        nonposted_data_done,

  // COMMAND CROSSINGS
  output logic        posted_push,
  output logic [44:0] posted_push_data,
  input  logic        posted_fifo_full,
  output logic        nonposted_push,
  output logic [57:0] nonposted_push_data,
  input  logic        nonposted_fifo_full,

  // INBOUND BUFFER WRITE PORTS
  output logic        posted_write,
  output logic        nonposted_write,
  output logic [79:0] write_data,

  // ERROR INJECTION
  input  logic        inject_arm,
  input  logic [12:0] inject_fields,
  output logic        inject_done,
  output logic        inject_taken,

  // EVENTS
  output logic        malformed_event,
  output logic        overflow_event
);

  // INPUT REGISTER
  logic        rx_valid;
  logic        rx_ctl;
  logic [63:0] rx_data;
  logic        rx_ready;

  // The link reset clears the link side at an lclk edge, so that the buffer and crossing
  // writes behind these registers see it as timed data.
  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      rx_valid <= 1'b0;
      rx_ctl <= 1'b0;
      rx_ready <= 1'b0;
    end else if (!link_run) begin
      rx_valid <= 1'b0;
      rx_ctl <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      rx_valid <= link_rx_valid;
      rx_ctl <= link_rx_ctl;
      rx_ready <= link_ready_local;
    end
  end

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      rx_data <= '0;
    end else begin
      rx_data <= link_rx_data;
    end
  end

  // COMMAND DECODE
  logic       command_beat;
  logic       data_beat;
  logic [2:0] kind;
  logic [2:0] count;
  logic [2:0] offset;
  logic       is_posted;
  logic       is_nonposted_write;
  logic       is_read;
  logic       has_data;
  logic       crosses_line;
  logic       malformed;
  logic       overflow;
  logic [8:0] beats_needed;

  assign command_beat = rx_valid & rx_ready & rx_ctl;
  assign data_beat = rx_valid & rx_ready & ~rx_ctl;
  assign kind = rx_data[2:0];
  assign count = rx_data[16:14];
  assign offset = rx_data[29:27];
  assign is_posted = (kind == KIND_POSTED_WRITE);
  assign is_nonposted_write = (kind == KIND_NONPOSTED_WRITE);
  assign is_read = (kind == KIND_READ);
  assign has_data = is_posted | is_nonposted_write;
  assign crosses_line = ({1'b0, offset} + {1'b0, count}) > 4'd7;
  assign malformed = ~(is_posted | is_nonposted_write | is_read) | crosses_line;
  assign beats_needed = {6'd0, count} + 9'd1;

  // A packet that finds its queue, crossing or buffer full is dropped.
  always_comb begin
    if (is_posted) begin
      overflow = posted_full | posted_fifo_full | (posted_space < beats_needed);
    end else begin
      overflow = nonposted_full | nonposted_fifo_full | (is_nonposted_write & (nonposted_space < beats_needed));
    end
  end

  // Reserved kinds carry no data and are counted against the non-posted channel.
  assign posted_command_seen = command_beat & is_posted;
  assign nonposted_command_seen = command_beat & ~is_posted;
  assign posted_accept = command_beat & is_posted & ~malformed & ~overflow;
  assign nonposted_accept = command_beat & ~is_posted & ~malformed & ~overflow;

  assign posted_push = posted_accept;
  assign posted_push_data = {rx_data[8:4], count, rx_data[63:27]};
  assign nonposted_push = nonposted_accept;
  assign nonposted_push_data = {posted_accept_count, rx_data[3], is_read, rx_data[13:9], rx_data[8:4], count,
                                rx_data[63:27]};

  // PACKET STATE
  logic [3:0] beats_left;
  logic [2:0] beat_index;
  logic       packet_posted;
  logic       packet_stored;
  logic [7:0] first_be;
  logic       take_beat;
  logic       last_data;

  assign take_beat = data_beat & (beats_left != 4'd0);
  assign last_data = take_beat & (beats_left == 4'd1);

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      beats_left <= 4'd0;
      beat_index <= 3'd0;
      packet_posted <= 1'b0;
      packet_stored <= 1'b0;
      first_be <= 8'd0;
    end else if (!link_run) begin
      beats_left <= 4'd0;
      beat_index <= 3'd0;
      packet_posted <= 1'b0;
      packet_stored <= 1'b0;
      first_be <= 8'd0;
    end else if (command_beat) begin
      beats_left <= has_data ? {1'b0, count} + 4'd1 : 4'd0;
      beat_index <= 3'd0;
      packet_posted <= is_posted;
      packet_stored <= has_data & ~malformed & ~overflow;
      first_be <= rx_data[24:17];
    end else if (take_beat) begin
      beats_left <= beats_left - 4'd1;
      beat_index <= beat_index + 3'd1;
    end
  end

  assign posted_data_done = last_data & packet_posted;
  assign nonposted_data_done = last_data & ~packet_posted;

  // SEC-DED CODING
  logic       arm_seen;
  logic [7:0] inject_mask_held;
  logic [2:0] inject_beat_held;
  logic [1:0] inject_target_held;
  logic [71:0] payload;
  logic [7:0]  code;
  logic        inject_now;
  logic        inject_target;

  assign payload = {(beat_index == 3'd0) ? first_be : 8'hFF, rx_data};

  secded_enc u_encode (
    .payload (payload),
    .code    (code)
  );

  // BUFFER WRITE
  assign posted_write = take_beat & packet_stored & packet_posted;
  assign nonposted_write = take_beat & packet_stored & ~packet_posted;
  assign write_data = {code ^ (inject_now ? inject_mask_held : 8'h00), payload};

  // ERROR INJECTION
  // The fields are taken when the synchronized arm rises, while the register side holds them.

  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      arm_seen <= 1'b0;
      inject_mask_held <= 8'd0;
      inject_beat_held <= 3'd0;
      inject_target_held <= 2'd0;
      inject_done <= 1'b0;
    end else begin
      arm_seen <= inject_arm;
      if (inject_arm && !arm_seen) begin
        inject_mask_held <= inject_fields[7:0];
        inject_beat_held <= inject_fields[10:8];
        inject_target_held <= inject_fields[12:11];
      end
      if (!inject_arm) begin
        inject_done <= 1'b0;
      end else if (inject_now) begin
        inject_done <= 1'b1;
      end
    end
  end

  assign inject_taken = arm_seen;
  assign inject_target = packet_posted ? (inject_target_held == 2'd1) : (inject_target_held == 2'd2);
  assign inject_now = inject_arm & arm_seen & ~inject_done & (posted_write | nonposted_write)
                    & inject_target & (beat_index == inject_beat_held);

  // EVENTS
  always_ff @(posedge clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      malformed_event <= 1'b0;
      overflow_event <= 1'b0;
    end else if (!link_run) begin
      malformed_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      malformed_event <= command_beat & malformed;
      overflow_event <= command_beat & ~malformed & overflow;
    end
  end

endmodule
