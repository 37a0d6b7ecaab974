// HyperTransport I/O coherency bridge between the link on lclk and the coherent fabric on fclk.
module issoire_iocb #(
  parameter int POSTED_DEPTH = 24
) (
  // CLOCKS, RESETS AND TEST
  input  logic        fclk,
  input  logic        lclk,
  input  logic        scan_clk,
  input  logic        fclk_rst_n,
  input  logic        lclk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // LINK PORT
  input  logic        link_rx_valid,
  input  logic        link_rx_ctl,
  input  logic [63:0] link_rx_data,
  output logic        link_rx_crd_pcmd,
  output logic        link_rx_crd_pdat,
  output logic        link_rx_crd_npcmd,
  output logic        link_rx_crd_npdat,
  output logic        link_ready,
  output logic        link_tx_valid,
  output logic        link_tx_ctl,
  output logic [63:0] link_tx_data,
  output logic        link_tx_poison,
  input  logic        link_tx_crd_cmd,
  input  logic        link_tx_crd_dat,

  // FABRIC PORT
  output logic        fab_req_valid,
  output logic        fab_req_vc,
  output logic        fab_req_ctl,
  output logic [63:0] fab_req_data,
  output logic [7:0]  fab_req_be,
  output logic        fab_req_poison,
  input  logic        fab_req_crd_p,
  input  logic        fab_req_crd_np,
  output logic        fab_prb_valid,
  output logic [33:0] fab_prb_addr,
  output logic [5:0]  fab_prb_tag,
  output logic [1:0]  fab_prb_kind,
  input  logic        fab_prb_crd,
  input  logic        fab_rsp_valid,
  input  logic        fab_rsp_ctl,
  input  logic [1:0]  fab_rsp_kind,
  input  logic [5:0]  fab_rsp_tag,
  input  logic [2:0]  fab_rsp_beat,
  input  logic [63:0] fab_rsp_data,

  // REGISTER PORT
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // CLOCKS
  logic fclk_tree;
  logic lclk_tree;

  clk_mux u_fclk_mux (
    .clk       (fclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fclk_tree)
  );

  clk_mux u_lclk_mux (
    .clk       (lclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lclk_tree)
  );

  // RESETS
  // The lclk halves of the crossings reset only with the hub. The link reset clears the link port
  // registers at once, and the rest of the lclk side at an lclk edge through link_run.
  logic fclk_domain_rst_n;
  logic fclk_domain_released;
  logic lclk_domain_rst_n;
  logic lclk_domain_released;
  logic lclk_hub_rst_n;
  logic link_run;

  rst_sync u_fclk_rst_sync (
    .clk       (fclk_tree),
    .rst_n_in  (fclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fclk_domain_rst_n),
    .released  (fclk_domain_released)
  );

  rst_sync u_lclk_rst_sync (
    .clk       (lclk_tree),
    .rst_n_in  (lclk_rst_n & fclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lclk_domain_rst_n),
    .released  (lclk_domain_released)
  );

  rst_sync u_lclk_hub_rst_sync (
    .clk       (lclk_tree),
    .rst_n_in  (fclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lclk_hub_rst_n),
    .released  ()
  );

  // link_run follows the port registers' reset, so that a pulse on lclk_rst_n too short for an
  // lclk edge still resets the whole link side.
  sync_2ff u_link_rst_sync (
    .clk   (lclk_tree),
    .rst_n (lclk_hub_rst_n),
    .d     (lclk_domain_released),
    .q     (link_run)
  );

  // CONTROL SIGNALS
  logic        link_clear;
  logic        link_ready_local;
  logic        fabric_normal;
  logic        fabric_flush;
  logic        fabric_clear;
  logic        link_reset_event;
  logic        fabric_side_zero;
  logic        link_side_zero;
  logic        drained;
  logic        issue_enable;
  logic        strict_order;
  logic [2:0]  probe_count;
  logic [31:0] credit_init;

  // INGRESS SIGNALS
  logic        posted_full;
  logic        nonposted_full;
  logic [8:0]  posted_space;
  logic [8:0]  nonposted_space;
  logic [5:0]  posted_accept_count;
  logic        posted_command_seen;
  logic        nonposted_command_seen;
  logic        posted_accept;
  logic        nonposted_accept;
  logic        posted_data_done;
  logic        nonposted_data_done;
  logic        posted_push;
  logic [44:0] posted_push_data;
  logic        posted_push_full;
  logic        nonposted_push;
  logic [57:0] nonposted_push_data;
  logic        nonposted_push_full;
  logic        posted_write;
  logic        nonposted_write;
  logic [79:0] inbound_write_data;
  logic        malformed_event;
  logic        overflow_event;

  // INBOUND BUFFER POINTERS
  logic [8:0]  posted_write_ptr;
  logic [8:0]  posted_write_synced;
  logic [8:0]  nonposted_write_ptr;
  logic [8:0]  nonposted_write_synced;
  logic [8:0]  nonposted_write_count;
  logic [8:0]  posted_read_ptr;
  logic [8:0]  posted_read_gray;
  logic [8:0]  posted_read_synced;
  logic [8:0]  posted_read_count;
  logic [8:0]  nonposted_read_ptr;
  logic [8:0]  nonposted_read_synced;
  logic [8:0]  nonposted_read_count;
  logic        posted_read_enable;
  logic        posted_read_increment;
  logic [79:0] posted_read_data;
  logic        nonposted_read_enable;
  logic        nonposted_read_increment;
  logic [79:0] nonposted_read_data;

  // COMMAND AND RESPONSE CROSSINGS
  logic        posted_fifo_empty;
  logic [44:0] posted_fifo_data;
  logic        posted_fifo_pop;
  logic        posted_fifo_peer_zero;
  logic        posted_fifo_write_peer_zero;
  logic        nonposted_fifo_empty;
  logic [57:0] nonposted_fifo_data;
  logic        nonposted_fifo_pop;
  logic        nonposted_fifo_peer_zero;
  logic        nonposted_fifo_write_peer_zero;
  logic        release_push;
  logic [21:0] release_push_data;
  logic [3:0]  release_count;
  logic        release_write_peer_zero;
  logic        release_empty;
  logic [21:0] release_pop_data;
  logic        release_pop;
  logic        release_read_peer_zero;
  logic        slot_push;
  logic [4:0]  slot_push_data;
  logic        slot_full;
  logic        slot_write_peer_zero;
  logic        slot_empty;
  logic [4:0]  slot_pop_data;
  logic        slot_pop;
  logic        slot_read_peer_zero;

  // CREDIT RETURN COUNTS
  logic        posted_done;
  logic [5:0]  posted_done_tag;
  logic [5:0]  posted_freed_synced;
  logic [5:0]  posted_freed;
  logic        nonposted_issue;
  logic [4:0]  nonposted_issued_synced;
  logic [4:0]  nonposted_issued;

  // FABRIC SIGNALS
  logic                    posted_head_valid;
  logic [5:0]              posted_head_tag;
  logic [2:0]              posted_head_count;
  logic [36:0]             posted_head_addr;
  logic                    posted_issue;
  logic                    nonposted_head_valid;
  logic                    nonposted_head_read;
  logic [4:0]              nonposted_head_unit;
  logic [4:0]              nonposted_head_src_tag;
  logic [2:0]              nonposted_head_count;
  logic [36:0]             nonposted_head_addr;
  logic [POSTED_DEPTH-1:0] posted_busy;
  logic [4:0]              posted_in_use;
  logic                    posted_empty;
  logic                    posted_credit;
  logic                    nonposted_credit;
  logic                    probe_credit;
  logic                    use_posted;
  logic                    use_nonposted;
  logic                    use_probe;
  logic                    tag_write;
  logic                    tag_read;
  logic [5:0]              tag_addr;
  logic [63:0]             tag_write_data;
  logic [63:0]             tag_read_data;
  logic                    alloc_valid;
  logic [5:0]              alloc_tag;
  logic                    alloc_read;
  logic [3:0]              alloc_expect;
  logic [4:0]              alloc_slot;
  logic                    release_valid;
  logic [5:0]              release_tag;
  logic                    unexpected;
  logic                    response_write;
  logic [7:0]              response_write_addr;
  logic [79:0]             response_write_data;
  logic                    response_read_enable;
  logic [7:0]              response_read_addr;
  logic [79:0]             response_read_data;
  logic                    fabric_corrected;
  logic                    fabric_poison;
  logic [5:0]              tags_in_use;
  logic [5:0]              slots_in_use;
  logic                    channel_idle;

  // ERROR SIGNALS
  logic        inject_response_armed;
  logic [7:0]  inject_mask;
  logic [2:0]  inject_beat;
  logic        inject_response_used;
  logic        inject_link_arm;
  logic        inject_link_arm_synced;
  logic [12:0] inject_fields;
  logic        inject_link_done;
  logic        inject_link_done_synced;
  logic        inject_link_taken;
  logic        inject_link_taken_synced;
  logic        link_corrected;
  logic        link_poison;
  logic [3:0]  link_corrected_count;
  logic [3:0]  link_poison_count;
  logic [3:0]  malformed_count;
  logic [3:0]  overflow_count;

  // LINK INGRESS
  link_ingress u_link_ingress (
    .clk                    (lclk_tree),
    .hub_rst_n              (lclk_hub_rst_n),
    .link_run               (link_run),
    .link_rx_valid          (link_rx_valid),
    .link_rx_ctl            (link_rx_ctl),
    .link_rx_data           (link_rx_data),
    .link_ready_local       (link_ready_local),
    .posted_full            (posted_full),
    .nonposted_full         (nonposted_full),
    .posted_space           (posted_space),
    .nonposted_space        (nonposted_space),
    .posted_accept_count    (posted_accept_count),
    .posted_command_seen    (posted_command_seen),
    .nonposted_command_seen (nonposted_command_seen),
    .posted_accept          (posted_accept),
    .nonposted_accept       (nonposted_accept),
    .posted_data_done       (posted_data_done),
    .nonposted_data_done    (nonposted_data_done),
    .posted_push            (posted_push),
    .posted_push_data       (posted_push_data),
    .posted_fifo_full       (posted_push_full),
    .nonposted_push         (nonposted_push),
    .nonposted_push_data    (nonposted_push_data),
    .nonposted_fifo_full    (nonposted_push_full),
    .posted_write           (posted_write),
    .nonposted_write        (nonposted_write),
    .write_data             (inbound_write_data),
    .inject_arm             (inject_link_arm_synced),
    .inject_fields          (inject_fields),
    .inject_done            (inject_link_done),
    .inject_taken           (inject_link_taken),
    .malformed_event        (malformed_event),
    .overflow_event         (overflow_event)
  );

  // INBOUND BUFFERS
  dpbuf_256x80 u_posted_buf (
    .write_clk    (lclk_tree),
    .write_enable (posted_write),
    .write_addr   (posted_write_ptr[7:0]),
    .write_data   (inbound_write_data),
    .read_clk     (fclk_tree),
    .read_enable  (posted_read_enable),
    .read_addr    (posted_read_ptr[7:0]),
    .read_data    (posted_read_data)
  );

  dpbuf_256x80 u_nonposted_buf (
    .write_clk    (lclk_tree),
    .write_enable (nonposted_write),
    .write_addr   (nonposted_write_ptr[7:0]),
    .write_data   (inbound_write_data),
    .read_clk     (fclk_tree),
    .read_enable  (nonposted_read_enable),
    .read_addr    (nonposted_read_ptr[7:0]),
    .read_data    (nonposted_read_data)
  );

  // Each write pointer steps with the macro write, so a beat is readable only after its write.
  pointer_sync #(.WIDTH(9)) u_posted_write_ptr (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (link_clear),
    .increment    (posted_write),
    .source_count (posted_write_ptr),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (posted_write_synced),
    .dest_count   ()
  );

  pointer_sync #(.WIDTH(9)) u_nonposted_write_ptr (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (link_clear),
    .increment    (nonposted_write),
    .source_count (nonposted_write_ptr),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (nonposted_write_synced),
    .dest_count   (nonposted_write_count)
  );

  pointer_sync #(.WIDTH(9)) u_posted_read_ptr (
    .source_clk   (fclk_tree),
    .source_rst_n (fclk_domain_rst_n),
    .source_clear (fabric_clear),
    .increment    (posted_read_increment),
    .source_count (posted_read_ptr),
    .source_gray  (posted_read_gray),
    .dest_clk     (lclk_tree),
    .dest_rst_n   (lclk_hub_rst_n),
    .dest_gray    (posted_read_synced),
    .dest_count   (posted_read_count)
  );

  pointer_sync #(.WIDTH(9)) u_nonposted_read_ptr (
    .source_clk   (fclk_tree),
    .source_rst_n (fclk_domain_rst_n),
    .source_clear (fabric_clear),
    .increment    (nonposted_read_increment),
    .source_count (nonposted_read_ptr),
    .source_gray  (),
    .dest_clk     (lclk_tree),
    .dest_rst_n   (lclk_hub_rst_n),
    .dest_gray    (nonposted_read_synced),
    .dest_count   (nonposted_read_count)
  );

  // COMMAND CROSSINGS
  cdc_fifo #(.WIDTH(45), .DEPTH(8)) u_posted_cmd_fifo (
    .scan_en         (scan_en),
    .write_clk       (lclk_tree),
    .write_rst_n     (lclk_hub_rst_n),
    .write_clear     (link_clear),
    .push            (posted_push),
    .push_data       (posted_push_data),
    .full            (posted_push_full),
    .write_count     (),
    .write_peer_zero (posted_fifo_write_peer_zero),
    .read_clk        (fclk_tree),
    .read_rst_n      (fclk_domain_rst_n),
    .read_clear      (fabric_clear),
    .pop             (posted_fifo_pop),
    .pop_data        (posted_fifo_data),
    .empty           (posted_fifo_empty),
    .read_peer_zero  (posted_fifo_peer_zero)
  );

  cdc_fifo #(.WIDTH(58), .DEPTH(8)) u_nonposted_cmd_fifo (
    .scan_en         (scan_en),
    .write_clk       (lclk_tree),
    .write_rst_n     (lclk_hub_rst_n),
    .write_clear     (link_clear),
    .push            (nonposted_push),
    .push_data       (nonposted_push_data),
    .full            (nonposted_push_full),
    .write_count     (),
    .write_peer_zero (nonposted_fifo_write_peer_zero),
    .read_clk        (fclk_tree),
    .read_rst_n      (fclk_domain_rst_n),
    .read_clear      (fabric_clear),
    .pop             (nonposted_fifo_pop),
    .pop_data        (nonposted_fifo_data),
    .empty           (nonposted_fifo_empty),
    .read_peer_zero  (nonposted_fifo_peer_zero)
  );

  // ORDERING UNIT
  ordering_unit #(.POSTED_DEPTH(POSTED_DEPTH)) u_ordering_unit (
    .clk                    (fclk_tree),
    .rst_n                  (fclk_domain_rst_n),
    .scan_en                (scan_en),
    .normal                 (fabric_normal),
    .flush                  (fabric_flush),
    .clear                  (fabric_clear),
    .strict_order           (strict_order),
    .posted_fifo_empty      (posted_fifo_empty),
    .posted_fifo_data       (posted_fifo_data),
    .posted_fifo_pop        (posted_fifo_pop),
    .nonposted_fifo_empty   (nonposted_fifo_empty),
    .nonposted_fifo_data    (nonposted_fifo_data),
    .nonposted_fifo_pop     (nonposted_fifo_pop),
    .posted_head_valid      (posted_head_valid),
    .posted_head_tag        (posted_head_tag),
    .posted_head_count      (posted_head_count),
    .posted_head_addr       (posted_head_addr),
    .posted_issue           (posted_issue),
    .nonposted_head_valid   (nonposted_head_valid),
    .nonposted_head_read    (nonposted_head_read),
    .nonposted_head_unit    (nonposted_head_unit),
    .nonposted_head_src_tag (nonposted_head_src_tag),
    .nonposted_head_count   (nonposted_head_count),
    .nonposted_head_addr    (nonposted_head_addr),
    .nonposted_issue        (nonposted_issue),
    .posted_done            (posted_done),
    .posted_done_tag        (posted_done_tag),
    .posted_busy            (posted_busy),
    .posted_in_use          (posted_in_use),
    .posted_empty           (posted_empty)
  );

  // REQUEST GENERATOR
  request_gen #(.POSTED_DEPTH(POSTED_DEPTH)) u_request_gen (
    .clk                      (fclk_tree),
    .rst_n                    (fclk_domain_rst_n),
    .normal                   (fabric_normal),
    .flush                    (fabric_flush),
    .clear                    (fabric_clear),
    .issue_enable             (issue_enable),
    .probe_count              (probe_count),
    .posted_head_valid        (posted_head_valid),
    .posted_head_tag          (posted_head_tag),
    .posted_head_count        (posted_head_count),
    .posted_head_addr         (posted_head_addr),
    .posted_issue             (posted_issue),
    .nonposted_head_valid     (nonposted_head_valid),
    .nonposted_head_read      (nonposted_head_read),
    .nonposted_head_unit      (nonposted_head_unit),
    .nonposted_head_src_tag   (nonposted_head_src_tag),
    .nonposted_head_count     (nonposted_head_count),
    .nonposted_head_addr      (nonposted_head_addr),
    .nonposted_issue          (nonposted_issue),
    .posted_credit            (posted_credit),
    .nonposted_credit         (nonposted_credit),
    .probe_credit             (probe_credit),
    .use_posted_credit        (use_posted),
    .use_nonposted_credit     (use_nonposted),
    .use_probe_credit         (use_probe),
    .posted_read_enable       (posted_read_enable),
    .posted_read_data         (posted_read_data),
    .posted_read_gray         (posted_read_gray),
    .posted_write_gray        (posted_write_synced),
    .posted_read_increment    (posted_read_increment),
    .nonposted_read_enable    (nonposted_read_enable),
    .nonposted_read_data      (nonposted_read_data),
    .nonposted_read_count     (nonposted_read_ptr),
    .nonposted_write_count    (nonposted_write_count),
    .nonposted_read_increment (nonposted_read_increment),
    .tag_write                (tag_write),
    .tag_read                 (tag_read),
    .tag_addr                 (tag_addr),
    .tag_write_data           (tag_write_data),
    .tag_read_data            (tag_read_data),
    .alloc_valid              (alloc_valid),
    .alloc_tag                (alloc_tag),
    .alloc_read               (alloc_read),
    .alloc_expect             (alloc_expect),
    .alloc_slot               (alloc_slot),
    .release_valid            (release_valid),
    .release_tag              (release_tag),
    .release_push             (release_push),
    .release_data             (release_push_data),
    .release_count            (release_count),
    .slot_empty               (slot_empty),
    .slot_data                (slot_pop_data),
    .slot_pop                 (slot_pop),
    .fab_req_valid            (fab_req_valid),
    .fab_req_vc               (fab_req_vc),
    .fab_req_ctl              (fab_req_ctl),
    .fab_req_data             (fab_req_data),
    .fab_req_be               (fab_req_be),
    .fab_req_poison           (fab_req_poison),
    .fab_prb_valid            (fab_prb_valid),
    .fab_prb_addr             (fab_prb_addr),
    .fab_prb_tag              (fab_prb_tag),
    .fab_prb_kind             (fab_prb_kind),
    .corrected_event          (fabric_corrected),
    .poison_event             (fabric_poison),
    .tags_in_use              (tags_in_use),
    .slots_in_use             (slots_in_use),
    .channel_idle             (channel_idle)
  );

  tag_ram_64x64 u_tag_ram (
    .clk          (fclk_tree),
    .write_enable (tag_write),
    .read_enable  (tag_read),
    .addr         (tag_addr),
    .write_data   (tag_write_data),
    .read_data    (tag_read_data)
  );

  // PROBE COLLECTOR
  probe_collector #(.POSTED_DEPTH(POSTED_DEPTH)) u_probe_collector (
    .clk             (fclk_tree),
    .rst_n           (fclk_domain_rst_n),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ctl     (fab_rsp_ctl),
    .fab_rsp_kind    (fab_rsp_kind),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_beat    (fab_rsp_beat),
    .fab_rsp_data    (fab_rsp_data),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_read      (alloc_read),
    .alloc_expect    (alloc_expect),
    .alloc_slot      (alloc_slot),
    .posted_busy     (posted_busy),
    .posted_done     (posted_done),
    .posted_done_tag (posted_done_tag),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .unexpected      (unexpected),
    .buffer_write    (response_write),
    .buffer_addr     (response_write_addr),
    .buffer_data     (response_write_data),
    .inject_armed    (inject_response_armed),
    .inject_mask     (inject_mask),
    .inject_beat     (inject_beat),
    .inject_used     (inject_response_used)
  );

  dpbuf_256x80 u_response_buf (
    .write_clk    (fclk_tree),
    .write_enable (response_write),
    .write_addr   (response_write_addr),
    .write_data   (response_write_data),
    .read_clk     (lclk_tree),
    .read_enable  (response_read_enable),
    .read_addr    (response_read_addr),
    .read_data    (response_read_data)
  );

  // RESPONSE CROSSINGS
  cdc_fifo #(.WIDTH(22), .DEPTH(8)) u_release_fifo (
    .scan_en         (scan_en),
    .write_clk       (fclk_tree),
    .write_rst_n     (fclk_domain_rst_n),
    .write_clear     (fabric_clear),
    .push            (release_push),
    .push_data       (release_push_data),
    .full            (),
    .write_count     (release_count),
    .write_peer_zero (release_write_peer_zero),
    .read_clk        (lclk_tree),
    .read_rst_n      (lclk_hub_rst_n),
    .read_clear      (link_clear),
    .pop             (release_pop),
    .pop_data        (release_pop_data),
    .empty           (release_empty),
    .read_peer_zero  (release_read_peer_zero)
  );

  cdc_fifo #(.WIDTH(5), .DEPTH(8)) u_slot_fifo (
    .scan_en         (scan_en),
    .write_clk       (lclk_tree),
    .write_rst_n     (lclk_hub_rst_n),
    .write_clear     (link_clear),
    .push            (slot_push),
    .push_data       (slot_push_data),
    .full            (slot_full),
    .write_count     (),
    .write_peer_zero (slot_write_peer_zero),
    .read_clk        (fclk_tree),
    .read_rst_n      (fclk_domain_rst_n),
    .read_clear      (fabric_clear),
    .pop             (slot_pop),
    .pop_data        (slot_pop_data),
    .empty           (slot_empty),
    .read_peer_zero  (slot_read_peer_zero)
  );

  // LINK EGRESS
  link_egress u_link_egress (
    .clk             (lclk_tree),
    .rst_n           (lclk_domain_rst_n),
    .hub_rst_n       (lclk_hub_rst_n),
    .link_run        (link_run),
    .link_ready_local (link_ready_local),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ctl     (link_tx_ctl),
    .link_tx_data    (link_tx_data),
    .link_tx_poison  (link_tx_poison),
    .link_tx_crd_cmd (link_tx_crd_cmd),
    .link_tx_crd_dat (link_tx_crd_dat),
    .release_empty   (release_empty),
    .release_data    (release_pop_data),
    .release_pop     (release_pop),
    .slot_full       (slot_full),
    .slot_push       (slot_push),
    .slot_push_data  (slot_push_data),
    .read_enable     (response_read_enable),
    .read_addr       (response_read_addr),
    .read_data       (response_read_data),
    .corrected_event (link_corrected),
    .poison_event    (link_poison)
  );

  // CREDIT RETURN CROSSINGS
  pointer_sync #(.WIDTH(6)) u_posted_freed (
    .source_clk   (fclk_tree),
    .source_rst_n (fclk_domain_rst_n),
    .source_clear (fabric_clear),
    .increment    (posted_done),
    .source_count (),
    .source_gray  (),
    .dest_clk     (lclk_tree),
    .dest_rst_n   (lclk_hub_rst_n),
    .dest_gray    (posted_freed_synced),
    .dest_count   (posted_freed)
  );

  pointer_sync #(.WIDTH(5)) u_nonposted_issued (
    .source_clk   (fclk_tree),
    .source_rst_n (fclk_domain_rst_n),
    .source_clear (fabric_clear),
    .increment    (nonposted_issue),
    .source_count (),
    .source_gray  (),
    .dest_clk     (lclk_tree),
    .dest_rst_n   (lclk_hub_rst_n),
    .dest_gray    (nonposted_issued_synced),
    .dest_count   (nonposted_issued)
  );

  // HANDSHAKE ZERO CHECKS
  assign fabric_side_zero = posted_fifo_write_peer_zero & nonposted_fifo_write_peer_zero & slot_write_peer_zero
                          & release_read_peer_zero & (posted_read_synced == 9'd0) & (nonposted_read_synced == 9'd0)
                          & (posted_freed_synced == 6'd0) & (nonposted_issued_synced == 5'd0);
  assign link_side_zero = posted_fifo_peer_zero & nonposted_fifo_peer_zero & slot_read_peer_zero
                        & release_write_peer_zero & (posted_write_synced == 9'd0) & (nonposted_write_synced == 9'd0);
  assign drained = posted_empty & (tags_in_use == 6'd0) & channel_idle;

  // CREDIT MANAGER
  credit_mgr #(.POSTED_DEPTH(POSTED_DEPTH)) u_credit_mgr (
    .lclk                   (lclk_tree),
    .lclk_rst_n             (lclk_domain_rst_n),
    .lclk_hub_rst_n         (lclk_hub_rst_n),
    .link_run               (link_run),
    .fabric_side_zero       (fabric_side_zero),
    .link_clear             (link_clear),
    .link_ready             (link_ready),
    .link_ready_local       (link_ready_local),
    .posted_command_seen    (posted_command_seen),
    .nonposted_command_seen (nonposted_command_seen),
    .posted_accept          (posted_accept),
    .nonposted_accept       (nonposted_accept),
    .posted_data_done       (posted_data_done),
    .nonposted_data_done    (nonposted_data_done),
    .posted_freed           (posted_freed),
    .nonposted_issued       (nonposted_issued),
    .posted_write_ptr       (posted_write_ptr),
    .posted_read_ptr        (posted_read_count),
    .nonposted_write_ptr    (nonposted_write_ptr),
    .nonposted_read_ptr     (nonposted_read_count),
    .posted_full            (posted_full),
    .nonposted_full         (nonposted_full),
    .posted_space           (posted_space),
    .nonposted_space        (nonposted_space),
    .posted_accept_count    (posted_accept_count),
    .link_rx_crd_pcmd       (link_rx_crd_pcmd),
    .link_rx_crd_pdat       (link_rx_crd_pdat),
    .link_rx_crd_npcmd      (link_rx_crd_npcmd),
    .link_rx_crd_npdat      (link_rx_crd_npdat),
    .fclk                   (fclk_tree),
    .fclk_rst_n             (fclk_domain_rst_n),
    .fclk_port_rst_n        (fclk_rst_n),
    .link_side_zero         (link_side_zero),
    .drained                (drained),
    .credit_init            (credit_init),
    .fab_req_crd_p          (fab_req_crd_p),
    .fab_req_crd_np         (fab_req_crd_np),
    .fab_prb_crd            (fab_prb_crd),
    .use_posted             (use_posted),
    .use_nonposted          (use_nonposted),
    .use_probe              (use_probe),
    .posted_credit          (posted_credit),
    .nonposted_credit       (nonposted_credit),
    .probe_credit           (probe_credit),
    .fabric_normal          (fabric_normal),
    .fabric_flush           (fabric_flush),
    .fabric_clear           (fabric_clear),
    .link_reset_event       (link_reset_event)
  );

  // ERROR EVENT CROSSINGS
  pointer_sync #(.WIDTH(4)) u_link_corrected_count (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (1'b0),
    .increment    (link_corrected),
    .source_count (),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (),
    .dest_count   (link_corrected_count)
  );

  pointer_sync #(.WIDTH(4)) u_link_poison_count (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (1'b0),
    .increment    (link_poison),
    .source_count (),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (),
    .dest_count   (link_poison_count)
  );

  pointer_sync #(.WIDTH(4)) u_malformed_count (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (1'b0),
    .increment    (malformed_event),
    .source_count (),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (),
    .dest_count   (malformed_count)
  );

  pointer_sync #(.WIDTH(4)) u_overflow_count (
    .source_clk   (lclk_tree),
    .source_rst_n (lclk_hub_rst_n),
    .source_clear (1'b0),
    .increment    (overflow_event),
    .source_count (),
    .source_gray  (),
    .dest_clk     (fclk_tree),
    .dest_rst_n   (fclk_domain_rst_n),
    .dest_gray    (),
    .dest_count   (overflow_count)
  );

  sync_2ff u_inject_arm_sync (
    .clk   (lclk_tree),
    .rst_n (lclk_hub_rst_n),
    .d     (inject_link_arm),
    .q     (inject_link_arm_synced)
  );

  sync_2ff u_inject_done_sync (
    .clk   (fclk_tree),
    .rst_n (fclk_domain_rst_n),
    .d     (inject_link_done),
    .q     (inject_link_done_synced)
  );

  sync_2ff u_inject_taken_sync (
    .clk   (fclk_tree),
    .rst_n (fclk_domain_rst_n),
    .d     (inject_link_taken),
    .q     (inject_link_taken_synced)
  );

  // REGISTERS
  ahb_regs #(.POSTED_DEPTH(POSTED_DEPTH)) u_ahb_regs (
    .clk                   (fclk_tree),
    .rst_n                 (fclk_rst_n),
    .domain_rst_n          (fclk_domain_rst_n),
    .domain_released       (fclk_domain_released),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .issue_enable          (issue_enable),
    .strict_order          (strict_order),
    .probe_count           (probe_count),
    .credit_init           (credit_init),
    .inject_response_armed (inject_response_armed),
    .inject_mask           (inject_mask),
    .inject_beat           (inject_beat),
    .inject_response_used  (inject_response_used),
    .inject_link_arm       (inject_link_arm),
    .inject_fields         (inject_fields),
    .inject_link_done      (inject_link_done_synced),
    .inject_link_taken     (inject_link_taken_synced),
    .posted_sent           (posted_issue),
    .nonposted_sent        (nonposted_issue),
    .response_sent         (release_push),
    .fabric_corrected      (fabric_corrected),
    .fabric_poison         (fabric_poison),
    .unexpected            (unexpected),
    .link_reset_event      (link_reset_event),
    .link_corrected_count  (link_corrected_count),
    .link_poison_count     (link_poison_count),
    .malformed_count       (malformed_count),
    .overflow_count        (overflow_count),
    .link_up               (fabric_normal),
    .link_reset_active     (~fabric_normal),
    .tags_in_use           (tags_in_use),
    .slots_in_use          (slots_in_use),
    .posted_in_use         (posted_in_use)
  );

endmodule
