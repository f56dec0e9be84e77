module tct #(
    parameter int WAYS = 3
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         ctl_clk,
    input  logic         core_rst_n,
    input  logic         ctl_rst_n,

    // MAC transmit
    output logic [255:0] tx_axis_tdata,
    output logic [31:0]  tx_axis_tkeep,
    output logic         tx_axis_tlast,
    output logic         tx_axis_tvalid,
    input  logic         tx_axis_tready,

    // MAC receive
    input  logic [255:0] rx_axis_tdata,
    input  logic [31:0]  rx_axis_tkeep,
    input  logic         rx_axis_tlast,
    input  logic         rx_axis_tuser,
    input  logic         rx_axis_tvalid,
    output logic         rx_axis_tready,

    // time of day
    input  logic [39:0]  tod_time,

    // control
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Chains are stitched in the layout, so the outputs stand tied low here
    assign scan_out = '0;

    // resets
    logic core_reset;
    logic ctl_reset;

    tct_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .reset_out (core_reset)
    );

    tct_reset_sync u_ctl_reset_sync (
        .clk       (ctl_clk),
        .rst_n_in  (ctl_rst_n),
        .reset_out (ctl_reset)
    );

    // command handshake
    logic         cmd_req;
    logic [3:0]   cmd_opcode;
    logic [7:0]   cmd_index;
    logic [511:0] cmd_stage;
    logic         cmd_ack;
    logic         cmd_error;
    logic [511:0] cmd_snapshot;

    // unit commands
    logic         tmpl_cmd_valid;
    logic         txs_cmd_valid;
    logic         rxs_cmd_valid;
    logic         unit_cmd_write;
    logic [7:0]   unit_cmd_stream;
    logic [511:0] unit_cmd_data;
    logic         tmpl_cmd_done;
    logic [511:0] tmpl_cmd_rdata;
    logic         txs_cmd_done;
    logic [63:0]  txs_cmd_rdata;
    logic         rxs_cmd_done;
    logic [383:0] rxs_cmd_rdata;

    // core settings
    logic [31:0]  signature;
    logic [95:0]  prefix;
    logic [2:0]   prefix_code;
    logic [23:0]  aging_timeout;
    logic [4:0]   time_shift;
    logic         aging_enable;

    // age of table entries
    logic [23:0]  age_time;

    // global event pulses
    logic         count_bad_tag;
    logic         count_discard;
    logic         count_tx_frame;

    // issue and credits
    logic         issue_valid;
    logic [7:0]   issue_stream;
    logic         slot_release;

    // generator to builder
    logic         frame_valid;
    logic [7:0]   frame_stream;
    logic [31:0]  frame_sequence;
    logic [511:0] frame_template;

    // insert
    logic              insert_valid;
    logic [WAYS*8-1:0] insert_hash;
    logic [127:0]      insert_entry;
    logic              insert_done;
    logic              insert_accepted;

    // lookup
    logic              lookup_valid;
    logic [WAYS*8-1:0] lookup_hash;
    logic [7:0]        lookup_stream;
    logic [31:0]       lookup_sequence;
    logic [31:0]       lookup_digest;
    logic              result_valid;
    logic              result_hit;
    logic              result_match;

    // aging
    logic              lost_room;
    logic [WAYS-1:0]   lost_valid;
    logic [WAYS*8-1:0] lost_stream;

    // receive events
    logic         event_valid;
    logic [7:0]   event_stream;
    logic [31:0]  event_sequence;
    logic         event_hit;
    logic         event_match;
    logic         event_checksum_ok;
    logic         event_mac_error;
    logic [31:0]  event_latency;

    tct_ctl #(
        .WAYS (WAYS)
    ) u_ctl (
        .clk            (ctl_clk),
        .reset          (ctl_reset),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .cmd_req        (cmd_req),
        .cmd_opcode     (cmd_opcode),
        .cmd_index      (cmd_index),
        .cmd_stage      (cmd_stage),
        .cmd_ack        (cmd_ack),
        .cmd_error      (cmd_error),
        .cmd_snapshot   (cmd_snapshot)
    );

    tct_sched u_sched (
        .clk             (core_clk),
        .reset           (core_reset),
        .ctl_reset       (ctl_reset),
        .scan_en         (scan_en),
        .cmd_req         (cmd_req),
        .cmd_opcode      (cmd_opcode),
        .cmd_index       (cmd_index),
        .cmd_stage       (cmd_stage),
        .cmd_ack         (cmd_ack),
        .cmd_error       (cmd_error),
        .cmd_snapshot    (cmd_snapshot),
        .tmpl_cmd_valid  (tmpl_cmd_valid),
        .txs_cmd_valid   (txs_cmd_valid),
        .rxs_cmd_valid   (rxs_cmd_valid),
        .unit_cmd_write  (unit_cmd_write),
        .unit_cmd_stream (unit_cmd_stream),
        .unit_cmd_data   (unit_cmd_data),
        .tmpl_cmd_done   (tmpl_cmd_done),
        .tmpl_cmd_rdata  (tmpl_cmd_rdata),
        .txs_cmd_done    (txs_cmd_done),
        .txs_cmd_rdata   (txs_cmd_rdata),
        .rxs_cmd_done    (rxs_cmd_done),
        .rxs_cmd_rdata   (rxs_cmd_rdata),
        .signature       (signature),
        .prefix          (prefix),
        .prefix_code     (prefix_code),
        .aging_timeout   (aging_timeout),
        .time_shift      (time_shift),
        .aging_enable    (aging_enable),
        .count_refused   (insert_done & ~insert_accepted),
        .count_bad_tag   (count_bad_tag),
        .count_discard   (count_discard),
        .count_tx_frame  (count_tx_frame),
        .issue_valid     (issue_valid),
        .issue_stream    (issue_stream),
        .slot_release    (slot_release)
    );

    tct_gen u_gen (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .tod_time        (tod_time),
        .signature       (signature),
        .time_shift      (time_shift),
        .age_time        (age_time),
        .issue_valid     (issue_valid),
        .issue_stream    (issue_stream),
        .slot_release    (slot_release),
        .frame_valid     (frame_valid),
        .frame_stream    (frame_stream),
        .frame_sequence  (frame_sequence),
        .frame_template  (frame_template),
        .insert_done     (insert_done),
        .insert_accepted (insert_accepted),
        .count_tx_frame  (count_tx_frame),
        .tmpl_cmd_valid  (tmpl_cmd_valid),
        .txs_cmd_valid   (txs_cmd_valid),
        .unit_cmd_write  (unit_cmd_write),
        .unit_cmd_stream (unit_cmd_stream),
        .unit_cmd_data   (unit_cmd_data),
        .tmpl_cmd_done   (tmpl_cmd_done),
        .tmpl_cmd_rdata  (tmpl_cmd_rdata),
        .txs_cmd_done    (txs_cmd_done),
        .txs_cmd_rdata   (txs_cmd_rdata),
        .tx_axis_tdata   (tx_axis_tdata),
        .tx_axis_tkeep   (tx_axis_tkeep),
        .tx_axis_tlast   (tx_axis_tlast),
        .tx_axis_tvalid  (tx_axis_tvalid),
        .tx_axis_tready  (tx_axis_tready)
    );

    tct_expect #(
        .WAYS (WAYS)
    ) u_expect (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .age_time       (age_time),
        .prefix         (prefix),
        .prefix_code    (prefix_code),
        .frame_valid    (frame_valid),
        .frame_stream   (frame_stream),
        .frame_sequence (frame_sequence),
        .frame_template (frame_template),
        .insert_valid   (insert_valid),
        .insert_hash    (insert_hash),
        .insert_entry   (insert_entry)
    );

    tct_table #(
        .WAYS (WAYS)
    ) u_table (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .age_time        (age_time),
        .aging_timeout   (aging_timeout),
        .aging_enable    (aging_enable),
        .insert_valid    (insert_valid),
        .insert_hash     (insert_hash),
        .insert_entry    (insert_entry),
        .insert_done     (insert_done),
        .insert_accepted (insert_accepted),
        .lookup_valid    (lookup_valid),
        .lookup_hash     (lookup_hash),
        .lookup_stream   (lookup_stream),
        .lookup_sequence (lookup_sequence),
        .lookup_digest   (lookup_digest),
        .result_valid    (result_valid),
        .result_hit      (result_hit),
        .result_match    (result_match),
        .lost_room       (lost_room),
        .lost_valid      (lost_valid),
        .lost_stream     (lost_stream)
    );

    tct_rx #(
        .WAYS (WAYS)
    ) u_rx (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .tod_time          (tod_time),
        .signature         (signature),
        .rx_axis_tdata     (rx_axis_tdata),
        .rx_axis_tkeep     (rx_axis_tkeep),
        .rx_axis_tlast     (rx_axis_tlast),
        .rx_axis_tuser     (rx_axis_tuser),
        .rx_axis_tvalid    (rx_axis_tvalid),
        .rx_axis_tready    (rx_axis_tready),
        .lookup_valid      (lookup_valid),
        .lookup_hash       (lookup_hash),
        .lookup_stream     (lookup_stream),
        .lookup_sequence   (lookup_sequence),
        .lookup_digest     (lookup_digest),
        .result_valid      (result_valid),
        .result_hit        (result_hit),
        .result_match      (result_match),
        .event_valid       (event_valid),
        .event_stream      (event_stream),
        .event_sequence    (event_sequence),
        .event_hit         (event_hit),
        .event_match       (event_match),
        .event_checksum_ok (event_checksum_ok),
        .event_mac_error   (event_mac_error),
        .event_latency     (event_latency),
        .count_bad_tag     (count_bad_tag),
        .count_discard     (count_discard)
    );

    tct_stats #(
        .WAYS (WAYS)
    ) u_stats (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .event_valid       (event_valid),
        .event_stream      (event_stream),
        .event_sequence    (event_sequence),
        .event_hit         (event_hit),
        .event_match       (event_match),
        .event_checksum_ok (event_checksum_ok),
        .event_mac_error   (event_mac_error),
        .event_latency     (event_latency),
        .lost_room         (lost_room),
        .lost_valid        (lost_valid),
        .lost_stream       (lost_stream),
        .rxs_cmd_valid     (rxs_cmd_valid),
        .unit_cmd_write    (unit_cmd_write),
        .unit_cmd_stream   (unit_cmd_stream),
        .unit_cmd_data     (unit_cmd_data[383:0]),
        .rxs_cmd_done      (rxs_cmd_done),
        .rxs_cmd_rdata     (rxs_cmd_rdata)
    );

endmodule
