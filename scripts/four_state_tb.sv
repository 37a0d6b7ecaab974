// Four-state check of the control outputs after both resets are released.
`timescale 1ns/10ps
module four_state_tb;

  localparam real FCLK_HALF = 3.521;
  localparam real LCLK_HALF = 5.0;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic fclk = 1'b0;
  logic lclk = 1'b0;
  logic fclk_rst_n = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic resets_released = 1'b0;

  always #(FCLK_HALF) fclk = ~fclk;
  always #(LCLK_HALF) lclk = ~lclk;

  // RESETS
  // The hub reset is released just after an fclk edge, the link reset later on no edge.
  initial begin
    repeat (16) @(posedge fclk);
    #0.5;
    fclk_rst_n = 1'b1;
    repeat (5) @(posedge lclk);
    #3.3;
    lclk_rst_n = 1'b1;
    resets_released = 1'b1;
  end

  // OUTPUTS
  logic [7:0]  scan_out;
  logic        link_rx_crd_pcmd;
  logic        link_rx_crd_pdat;
  logic        link_rx_crd_npcmd;
  logic        link_rx_crd_npdat;
  logic        link_ready;
  logic        link_tx_valid;
  logic        link_tx_ctl;
  logic [63:0] link_tx_data;
  logic        link_tx_poison;
  logic        fab_req_valid;
  logic        fab_req_vc;
  logic        fab_req_ctl;
  logic [63:0] fab_req_data;
  logic [7:0]  fab_req_be;
  logic        fab_req_poison;
  logic        fab_prb_valid;
  logic [33:0] fab_prb_addr;
  logic [5:0]  fab_prb_tag;
  logic [1:0]  fab_prb_kind;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Every input is held at its idle value: no traffic, no credits, AHB idle.
  issoire_iocb u_dut (
    .fclk              (fclk),
    .lclk              (lclk),
    .scan_clk          (1'b0),
    .fclk_rst_n        (fclk_rst_n),
    .lclk_rst_n        (lclk_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .link_rx_valid     (1'b0),
    .link_rx_ctl       (1'b0),
    .link_rx_data      (64'h0),
    .link_rx_crd_pcmd  (link_rx_crd_pcmd),
    .link_rx_crd_pdat  (link_rx_crd_pdat),
    .link_rx_crd_npcmd (link_rx_crd_npcmd),
    .link_rx_crd_npdat (link_rx_crd_npdat),
    .link_ready        (link_ready),
    .link_tx_valid     (link_tx_valid),
    .link_tx_ctl       (link_tx_ctl),
    .link_tx_data      (link_tx_data),
    .link_tx_poison    (link_tx_poison),
    .link_tx_crd_cmd   (1'b0),
    .link_tx_crd_dat   (1'b0),
    .fab_req_valid     (fab_req_valid),
    .fab_req_vc        (fab_req_vc),
    .fab_req_ctl       (fab_req_ctl),
    .fab_req_data      (fab_req_data),
    .fab_req_be        (fab_req_be),
    .fab_req_poison    (fab_req_poison),
    .fab_req_crd_p     (1'b0),
    .fab_req_crd_np    (1'b0),
    .fab_prb_valid     (fab_prb_valid),
    .fab_prb_addr      (fab_prb_addr),
    .fab_prb_tag       (fab_prb_tag),
    .fab_prb_kind      (fab_prb_kind),
    .fab_prb_crd       (1'b0),
    .fab_rsp_valid     (1'b0),
    .fab_rsp_ctl       (1'b0),
    .fab_rsp_kind      (2'b00),
    .fab_rsp_tag       (6'h00),
    .fab_rsp_beat      (3'h0),
    .fab_rsp_data      (64'h0),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'h000),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  // CONTROL OUTPUTS
  localparam int CONTROL_COUNT = 23;
  wire [CONTROL_COUNT-1:0] control = {
    link_ready, link_rx_crd_pcmd, link_rx_crd_pdat, link_rx_crd_npcmd, link_rx_crd_npdat,
    link_tx_valid, link_tx_ctl, link_tx_poison,
    fab_req_valid, fab_req_vc, fab_req_ctl, fab_req_poison, fab_prb_valid,
    ahb_hreadyout, ahb_hresp, scan_out
  };
  string control_name [CONTROL_COUNT] = '{
    "link_ready", "link_rx_crd_pcmd", "link_rx_crd_pdat", "link_rx_crd_npcmd", "link_rx_crd_npdat",
    "link_tx_valid", "link_tx_ctl", "link_tx_poison",
    "fab_req_valid", "fab_req_vc", "fab_req_ctl", "fab_req_poison", "fab_prb_valid",
    "ahb_hreadyout", "ahb_hresp",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };

  // CHECK
  int unknown_count [CONTROL_COUNT];
  int failures;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (unknown_count[i]) unknown_count[i] = 0;
    wait (resets_released === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge lclk);
    $display("checking %0d control outputs from %0t", CONTROL_COUNT, $time);
    repeat (CHECK_CYCLES) begin
      @(negedge fclk);
      foreach (control_name[i]) begin
        if (control[CONTROL_COUNT-1-i] !== 1'b0 && control[CONTROL_COUNT-1-i] !== 1'b1) begin
          if (unknown_count[i] == 0) $display("unknown: %s is %b at %0t", control_name[i], control[CONTROL_COUNT-1-i], $time);
          unknown_count[i]++;
        end
      end
    end
    failures = 0;
    foreach (unknown_count[i]) if (unknown_count[i] != 0) failures++;
    if (failures != 0) $fatal(1, "FOUR-STATE FAIL: unknown control outputs: %0d", failures);
    $display("FOUR-STATE PASS: no control output unknown in %0d fclk cycles", CHECK_CYCLES);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FOUR-STATE FAIL: time-out");
  end

endmodule
