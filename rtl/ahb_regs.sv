// AHB-Lite register file: control, credit values, error flags, counters and error injection.
module ahb_regs #(
  parameter int POSTED_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        domain_rst_n,
  input  logic        domain_released,

  // AHB-LITE PORT
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CONFIGURATION
  output logic        issue_enable,
  output logic        strict_order,
  output logic [2:0]  probe_count,
  output logic [31:0] credit_init,

  // ERROR INJECTION
  output logic        inject_response_armed,
  output logic [7:0]  inject_mask,
  output logic [2:0]  inject_beat,
  input  logic        inject_response_used,
  output logic        inject_link_arm,
  output logic [12:0] inject_fields,
  input  logic        inject_link_done,
  input  logic        inject_link_taken,

  // FABRIC CLOCK EVENTS
  input  logic        posted_sent,
  input  logic        nonposted_sent,
  input  logic        response_sent,
  input  logic        fabric_corrected,
  input  logic        fabric_poison,
  input  logic        unexpected,
  input  logic        link_reset_event,

  // LINK CLOCK EVENT COUNTS
  input  logic [3:0]  link_corrected_count,
  input  logic [3:0]  link_poison_count,
  input  logic [3:0]  malformed_count,
  input  logic [3:0]  overflow_count,

  // STATUS
  input  logic        link_up,
  input  logic        link_reset_active,
  input  logic [5:0]  tags_in_use,
  input  logic [5:0]  slots_in_use,
  input  logic [4:0]  posted_in_use
);

  localparam logic [31:0] ID_VALUE = 32'h10CB_0002 | (32'(POSTED_DEPTH) << 8);
  localparam logic [31:0] CREDIT_INIT_RESET = {2'd0, 6'd32, 2'd0, 6'd32, 4'd0, 4'd8, 3'd0, 5'(POSTED_DEPTH)};

  // ADDRESS PHASE
  // A transfer in the first cycle after the hub reset is taken here, and its data phase
  // waits until the rest of the fabric clock domain is out of reset. Only these flops
  // use the port reset, and the register file waits for the synchronized one. A read
  // takes one wait state, so that the address goes straight into a register.
  logic       address_phase;
  logic       write_pending;
  logic       read_pending;
  logic       read_stalled;
  logic [3:0] write_word;
  logic       write_mapped;
  logic       write_now;
  logic [3:0] address_word;
  logic       address_block;
  logic       address_mapped;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word = ahb_haddr[5:2];
  assign address_block = (ahb_haddr[11:6] == 6'd0);
  assign address_mapped = address_block & (address_word <= 4'd11);
  assign write_now = write_pending & ahb_hreadyout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      write_word <= 4'd0;
      write_mapped <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      if (address_phase) begin
        write_pending <= ahb_hwrite;
        read_pending <= ~ahb_hwrite;
        write_word <= address_word;
        write_mapped <= address_mapped;
      end else if (ahb_hreadyout) begin
        write_pending <= 1'b0;
        read_pending <= 1'b0;
      end
      ahb_hreadyout <= domain_released & ~(address_phase & ~ahb_hwrite);
      ahb_hresp <= 1'b0;
    end
  end

  assign read_stalled = read_pending & ~ahb_hreadyout;

  // WRITE STROBES
  logic write_ctrl;
  logic write_probe;
  logic write_credit;
  logic write_status;
  logic write_corrected;
  logic write_uncorrectable;
  logic write_inject;

  assign write_ctrl = write_now & write_mapped & (write_word == 4'd1);
  assign write_probe = write_now & write_mapped & (write_word == 4'd2);
  assign write_credit = write_now & write_mapped & (write_word == 4'd3);
  assign write_status = write_now & write_mapped & (write_word == 4'd4);
  assign write_corrected = write_now & write_mapped & (write_word == 4'd5);
  assign write_uncorrectable = write_now & write_mapped & (write_word == 4'd6);
  assign write_inject = write_now & write_mapped & (write_word == 4'd10);

  // LINK CLOCK EVENTS
  logic [3:0] corrected_seen;
  logic [3:0] poison_seen;
  logic [3:0] malformed_seen;
  logic [3:0] overflow_seen;
  logic [3:0] corrected_delta;
  logic [3:0] poison_delta;

  assign corrected_delta = link_corrected_count - corrected_seen;
  assign poison_delta = link_poison_count - poison_seen;

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      corrected_seen <= 4'd0;
      poison_seen <= 4'd0;
      malformed_seen <= 4'd0;
      overflow_seen <= 4'd0;
    end else begin
      corrected_seen <= link_corrected_count;
      poison_seen <= link_poison_count;
      malformed_seen <= malformed_count;
      overflow_seen <= overflow_count;
    end
  end

  // Traffic events are registered first, because they come from deep issue logic.
  logic posted_sent_held;
  logic nonposted_sent_held;
  logic response_sent_held;

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      posted_sent_held <= 1'b0;
      nonposted_sent_held <= 1'b0;
      response_sent_held <= 1'b0;
    end else begin
      posted_sent_held <= posted_sent;
      nonposted_sent_held <= nonposted_sent;
      response_sent_held <= response_sent;
    end
  end

  // REGISTER NEXT STATE
  logic        issue_enable_next;
  logic        strict_order_next;
  logic [2:0]  probe_count_next;
  logic [31:0] credit_init_next;
  logic [6:0]  error_status;
  logic [6:0]  error_status_next;
  logic [6:0]  error_set;
  logic [15:0] corrected_total;
  logic [15:0] corrected_total_next;
  logic [15:0] uncorrectable_total;
  logic [15:0] uncorrectable_total_next;
  logic [31:0] posted_total;
  logic [31:0] nonposted_total;
  logic [31:0] response_total;
  logic [31:0] posted_total_next;
  logic [31:0] nonposted_total_next;
  logic [31:0] response_total_next;
  logic        inject_arm;
  logic        inject_arm_next;
  logic [12:0] inject_value;                      // ERR_INJECT fields as written
  logic [12:0] inject_value_next;
  logic        inject_stale;                      // the link side may hold older fields
  logic        inject_rewrite;
  logic        inject_link_arm_next;

  assign issue_enable_next = write_ctrl ? ahb_hwdata[0] : issue_enable;
  assign strict_order_next = write_ctrl ? ahb_hwdata[1] : strict_order;
  assign probe_count_next = write_probe ? ahb_hwdata[2:0] : probe_count;
  assign credit_init_next = write_credit ? (ahb_hwdata & 32'h3F3F_0F1F) : credit_init;

  assign error_set = {overflow_count != overflow_seen,
                      link_reset_event,
                      unexpected,
                      malformed_count != malformed_seen,
                      poison_delta != 4'd0,
                      fabric_poison,
                      fabric_corrected | (corrected_delta != 4'd0)};
  assign error_status_next = (error_status & ~(write_status ? ahb_hwdata[6:0] : 7'd0)) | error_set;

  assign corrected_total_next = write_corrected ? 16'd0
                              : saturating_add(corrected_total, corrected_delta + 4'(fabric_corrected));
  assign uncorrectable_total_next = write_uncorrectable ? 16'd0
                                  : saturating_add(uncorrectable_total, poison_delta + 4'(fabric_poison));
  assign posted_total_next = posted_total + 32'(posted_sent_held);
  assign nonposted_total_next = nonposted_total + 32'(nonposted_sent_held);
  assign response_total_next = response_total + 32'(response_sent_held);

  // The arm clears when the buffer write that took the error is reported.
  always_comb begin
    inject_arm_next = inject_arm;
    inject_value_next = inject_value;
    if (write_inject) begin
      inject_arm_next = ahb_hwdata[16];
      inject_value_next = {ahb_hwdata[13:12], ahb_hwdata[10:8], ahb_hwdata[7:0]};
    end else if (inject_response_used || (inject_link_arm && inject_link_done && !inject_stale)) begin
      inject_arm_next = 1'b0;
    end
  end

  // LINK ARM HANDSHAKE
  // The link side copies the fields when it sees the arm rise. A write while the arm is up
  // leaves it up until the link side has taken it, then drops it until the link side has
  // seen it fall, and only then loads the new fields and raises it again.
  assign inject_rewrite = inject_stale | (write_inject & inject_link_arm);

  always_comb begin
    if (inject_link_arm) begin
      inject_link_arm_next = inject_rewrite ? ~inject_link_taken : (inject_arm_next & ~inject_link_done);
    end else begin
      inject_link_arm_next = inject_arm_next & ((inject_value_next[12:11] == 2'd1) | (inject_value_next[12:11] == 2'd2))
                           & ~inject_link_taken & ~inject_link_done;
    end
  end

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      issue_enable <= 1'b1;
      strict_order <= 1'b0;
      probe_count <= 3'd2;
      credit_init <= CREDIT_INIT_RESET;
      error_status <= 7'd0;
      corrected_total <= 16'd0;
      uncorrectable_total <= 16'd0;
      posted_total <= 32'd0;
      nonposted_total <= 32'd0;
      response_total <= 32'd0;
      inject_arm <= 1'b0;
      inject_value <= 13'd0;
      inject_stale <= 1'b0;
      inject_fields <= 13'd0;
      inject_link_arm <= 1'b0;
    end else begin
      issue_enable <= issue_enable_next;
      strict_order <= strict_order_next;
      probe_count <= probe_count_next;
      credit_init <= credit_init_next;
      error_status <= error_status_next;
      corrected_total <= corrected_total_next;
      uncorrectable_total <= uncorrectable_total_next;
      posted_total <= posted_total_next;
      nonposted_total <= nonposted_total_next;
      response_total <= response_total_next;
      inject_arm <= inject_arm_next;
      inject_value <= inject_value_next;
      inject_stale <= inject_link_arm_next & inject_rewrite;
      inject_link_arm <= inject_link_arm_next;
      if (inject_link_arm_next && !inject_link_arm) begin
        inject_fields <= inject_value_next;
      end
    end
  end

  assign inject_response_armed = inject_arm & (inject_value[12:11] == 2'd0);
  assign inject_mask = inject_value[7:0];
  assign inject_beat = inject_value[10:8];

  // READ DATA
  // The word is selected in the wait state from the captured address. A write before the read
  // has ended its data phase by then, so plain register values are read. Counters are read as
  // they stand. After the hub reset the wait lasts until the register file is out of reset.
  logic [31:0] word_value [12];
  logic [11:0] held_select;
  logic [31:0] held_value;

  assign word_value[0] = ID_VALUE;
  assign word_value[1] = {30'd0, strict_order, issue_enable};
  assign word_value[2] = {29'd0, probe_count};
  assign word_value[3] = credit_init;
  assign word_value[4] = {25'd0, error_status};
  assign word_value[5] = {16'd0, corrected_total};
  assign word_value[6] = {16'd0, uncorrectable_total};
  assign word_value[7] = posted_total;
  assign word_value[8] = nonposted_total;
  assign word_value[9] = response_total;
  assign word_value[10] = {15'd0, inject_arm, 2'd0, inject_value[12:11], 1'b0, inject_value[10:8], inject_value[7:0]};
  assign word_value[11] = {3'd0, posted_in_use, 2'd0, slots_in_use, 2'd0, tags_in_use, 5'd0,
                           link_reset_active, link_up, domain_released};

  for (genvar word = 0; word < 12; word++) begin : g_read_select
    assign held_select[word] = write_mapped & (write_word == 4'(word));
  end

  always_comb begin
    held_value = 32'd0;
    for (int word = 0; word < 12; word++) begin
      held_value = held_value | (held_select[word] ? word_value[word] : 32'd0);
    end
  end

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_stalled) begin
      ahb_hrdata <= held_value;
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] total, input logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, total} + {13'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
