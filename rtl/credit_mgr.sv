// Credit manager: link credits on lclk, fabric credits on fclk, and the link reset handshake between them.
module credit_mgr #(
  parameter int POSTED_DEPTH = 16
) (
  // LINK SIDE
  input  logic        lclk,
  input  logic        lclk_rst_n,
  input  logic        lclk_hub_rst_n,
  input  logic        link_run,
  input  logic        fabric_side_zero,
  output logic        link_clear,
  output logic        link_ready,
  output logic        link_ready_local,
  input  logic        posted_command_seen,
  input  logic        nonposted_command_seen,
  input  logic        posted_accept,
  input  logic        nonposted_accept,
  input  logic        posted_data_done,
  input  logic        nonposted_data_done,
  input  logic [5:0]  posted_freed,
  input  logic [4:0]  nonposted_issued,
  input  logic [8:0]  posted_write_ptr,
  input  logic [8:0]  posted_read_ptr,
  input  logic [8:0]  nonposted_write_ptr,
  input  logic [8:0]  nonposted_read_ptr,
  output logic        posted_full,
  output logic        nonposted_full,
  output logic [8:0]  posted_space,
  output logic [8:0]  nonposted_space,
  output logic [5:0]  posted_accept_count,
  output logic        link_rx_crd_pcmd,
  output logic        link_rx_crd_pdat,
  output logic        link_rx_crd_npcmd,
  output logic        link_rx_crd_npdat,

  // FABRIC SIDE
  input  logic        fclk,
  input  logic        fclk_rst_n,
  input  logic        fclk_port_rst_n,
  input  logic        link_side_zero,
  input  logic        drained,
  input  logic [31:0] credit_init,
  input  logic        fab_req_crd_p,
  input  logic        fab_req_crd_np,
  input  logic        fab_prb_crd,
  input  logic        use_posted,
  input  logic        use_nonposted,
  input  logic        use_probe,
  output logic        posted_credit,
  output logic        nonposted_credit,
  output logic        probe_credit,
  output logic        fabric_normal,
  output logic        fabric_flush,
  output logic        fabric_clear,
  output logic        link_reset_event
);

  logic        link_active;
  logic        flush_ack;
  logic        flush_ack_synced;
  logic        clear_done;
  logic [1:0]  link_flags_synced;
  logic [20:0] credit_shadow;

  // HANDSHAKE CROSSINGS
  sync_2ff u_flush_ack_sync (
    .clk   (lclk),
    .rst_n (lclk_hub_rst_n),
    .d     (flush_ack),
    .q     (flush_ack_synced)
  );

  sync_2ff #(.WIDTH(2)) u_link_flags_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     ({clear_done, link_active}),
    .q     (link_flags_synced)
  );

  // LINK CREDITS
  link_credit #(.POSTED_DEPTH(POSTED_DEPTH)) u_link_credit (
    .clk                    (lclk),
    .rst_n                  (lclk_rst_n),
    .hub_rst_n              (lclk_hub_rst_n),
    .link_run               (link_run),
    .flush_ack              (flush_ack_synced),
    .fabric_side_zero       (fabric_side_zero),
    .credit_shadow          (credit_shadow),
    .link_active            (link_active),
    .clear_done             (clear_done),
    .clear                  (link_clear),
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
    .posted_read_ptr        (posted_read_ptr),
    .nonposted_write_ptr    (nonposted_write_ptr),
    .nonposted_read_ptr     (nonposted_read_ptr),
    .posted_full            (posted_full),
    .nonposted_full         (nonposted_full),
    .posted_space           (posted_space),
    .nonposted_space        (nonposted_space),
    .posted_accept_count    (posted_accept_count),
    .link_rx_crd_pcmd       (link_rx_crd_pcmd),
    .link_rx_crd_pdat       (link_rx_crd_pdat),
    .link_rx_crd_npcmd      (link_rx_crd_npcmd),
    .link_rx_crd_npdat      (link_rx_crd_npdat)
  );

  // FABRIC CREDITS
  fab_credit #(.POSTED_DEPTH(POSTED_DEPTH)) u_fab_credit (
    .clk              (fclk),
    .rst_n            (fclk_rst_n),
    .port_rst_n       (fclk_port_rst_n),
    .fab_req_crd_p    (fab_req_crd_p),
    .fab_req_crd_np   (fab_req_crd_np),
    .fab_prb_crd      (fab_prb_crd),
    .use_posted       (use_posted),
    .use_nonposted    (use_nonposted),
    .use_probe        (use_probe),
    .posted_credit    (posted_credit),
    .nonposted_credit (nonposted_credit),
    .probe_credit     (probe_credit),
    .link_active      (link_flags_synced[0]),
    .clear_done       (link_flags_synced[1]),
    .link_side_zero   (link_side_zero),
    .drained          (drained),
    .credit_init      (credit_init),
    .flush_ack        (flush_ack),
    .credit_shadow    (credit_shadow),
    .normal           (fabric_normal),
    .flush            (fabric_flush),
    .clear            (fabric_clear),
    .link_reset_event (link_reset_event)
  );

endmodule
