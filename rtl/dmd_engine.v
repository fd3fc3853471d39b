// Chiton-DMD event engine

module dmd_engine #(
    parameter QUEUE_NODES = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    input  wire         mesh_in_valid,
    output wire         mesh_in_ready,
    input  wire [127:0] mesh_in_data,
    output wire         mesh_out_valid,
    input  wire         mesh_out_ready,
    output wire [127:0] mesh_out_data,

    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         scan_enable,
    input  wire         test_mode
);

    localparam MACROS = 6 + QUEUE_NODES;

    // Resets and test controls
    wire core_reset;
    wire ring_reset;
    wire test_enable;

    assign test_enable = test_mode | scan_enable;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 16'b0;

    // Configuration and status
    wire        run;
    wire [4:0]  window_log2;
    wire [77:0] core2_table;
    wire [77:0] well2_table;
    wire [71:0] depth_table;
    wire        clear_errors;
    wire        clear_counters;
    wire        bist_start;

    wire [15:0] status_word;
    wire [4:0]  error_flags;
    wire [23:0] conflict_time;
    wire [8:0]  conflict_owner;
    wire [8:0]  conflict_partner;
    wire [31:0] count_events;
    wire [31:0] count_pairs;
    wire [31:0] count_cycles;
    wire [31:0] count_walks;
    wire [15:0] count_squashes;
    wire [15:0] count_stale_drops;
    wire [7:0]  max_commit_latency;
    wire [9:0]  max_commit_span;
    wire [9:0]  max_decision_wait;
    wire [9:0]  queue_peak;
    wire [9:0]  particle_count;
    wire [3:0]  max_epoch_count;
    wire [23:0] now;
    wire        status_stopped;
    wire        status_idle;

    // BIST bus
    wire               bist_select;
    wire               bist_ce;
    wire               bist_we;
    wire [7:0]         bist_addr;
    wire               bist_data;
    wire               bist_compare;
    wire               bist_expect;
    wire               bist_clear;
    wire [MACROS-1:0]  bist_fail;
    wire [MACROS-1:0]  bist_fail_flags;
    wire               bist_running;
    wire               bist_done;
    wire               bist_pass;
    wire               soft_clear;

    // Speculation control
    wire spec_squash;
    wire spec_confirm;

    // Walk requests
    wire        walk_valid;
    wire        walk_ready;
    wire [8:0]  walk_id;
    wire [8:0]  walk_cell;
    wire        walk_halo;
    wire        walk_tag;
    wire        walker_idle;
    wire        walker_empty;
    wire        walker_empty_tag;

    // Walker to store: cell reads
    wire        cell_read0;
    wire [7:0]  cell_addr0;
    wire        cell_read1;
    wire [7:0]  cell_addr1;
    wire        cell_grant;
    wire [33:0] cell_rdata0;
    wire [33:0] cell_rdata1;

    // Walker to store: walk items
    wire        item_valid;
    wire        item_ready;
    wire        item_start;
    wire [8:0]  item_i;
    wire [8:0]  item_j;
    wire        item_self;
    wire        item_last;
    wire        item_tag;
    wire        item_halo_walk;

    // Store to prediction unit
    wire         pr_valid;
    wire         pr_start;
    wire [8:0]   pr_i;
    wire [8:0]   pr_j;
    wire [127:0] pr_state;
    wire [31:0]  pr_time;
    wire         pr_self;
    wire         pr_last;
    wire         pr_tag;
    wire         pr_halo_walk;

    // Prediction unit to running minimum
    wire         res_valid;
    wire         res_event;
    wire [23:0]  res_time;
    wire [8:0]   res_owner;
    wire [8:0]   res_partner;
    wire [3:0]   res_owner_counter;
    wire [3:0]   res_partner_counter;
    wire         res_shared;
    wire         res_last;
    wire         res_tag;
    wire         min_empty;
    wire         min_empty_tag;

    // Queue
    wire        ins_valid;
    wire        ins_ready;
    wire [45:0] ins_entry;
    wire        ins_done;
    wire        head_valid;
    wire [45:0] head_entry;
    wire        pop;
    wire        queue_idle;
    wire        evict_valid;
    wire [45:0] evict_entry;
    wire [9:0]  queue_count;

    // Commit particle channel
    wire         cp_valid;
    wire         cp_write;
    wire [8:0]   cp_id;
    wire [127:0] cp_wstate;
    wire [31:0]  cp_wtime;
    wire [127:0] cp_rstate;
    wire [31:0]  cp_rtime;

    // Commit cell channel
    wire        cc_valid;
    wire        cc_write;
    wire [8:0]  cc_cell;
    wire [33:0] cc_wdata;
    wire [33:0] cc_rdata;

    // ID allocation
    wire        alloc_req;
    wire        alloc_done;
    wire        alloc_ok;
    wire [8:0]  alloc_id;
    wire        free_req;
    wire [8:0]  free_id;
    wire        target_taken;
    wire        store_init_done;

    // Forwarding of the open peek
    wire         fwd_valid;
    wire [8:0]   fwd_id_a;
    wire [127:0] fwd_state_a;
    wire [31:0]  fwd_time_a;
    wire [8:0]   fwd_id_b;
    wire [127:0] fwd_state_b;
    wire [31:0]  fwd_time_b;

    // Mesh requests and messages
    wire         req_valid;
    wire         req_ready;
    wire [3:0]   req_op;
    wire [8:0]   req_id;
    wire [23:0]  req_time;
    wire [3:0]   req_type;
    wire [15:0]  req_tag;
    wire [127:0] req_state;
    wire [23:0]  horizon;
    wire         horizon_taken;
    wire         horizon_room;
    wire         msg_valid;
    wire         msg_ready;
    wire [3:0]   msg_op;
    wire [8:0]   msg_id;
    wire [23:0]  msg_time;
    wire [3:0]   msg_type;
    wire [15:0]  msg_tag;
    wire         msg_refused;
    wire [7:0]   msg_counters;
    wire [127:0] msg_state;
    wire         mesh_in_ready_reg;
    wire         mesh_out_valid_reg;
    wire         mesh_block;

    assign mesh_block = bist_running | ~store_init_done;

    // Ports that must not transfer in reset
    wire ring_out_valid_reg;

    assign mesh_in_ready  = mesh_in_ready_reg & ~core_reset;
    assign mesh_out_valid = mesh_out_valid_reg & ~core_reset;
    assign ring_out_valid = ring_out_valid_reg & ~ring_reset;

    config_ring #(
        .MACROS (MACROS)
    ) u_config_ring (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .clk                (clk),
        .core_reset         (core_reset),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid_reg),
        .ring_out_data      (ring_out_data),
        .run                (run),
        .window_log2        (window_log2),
        .core2_table        (core2_table),
        .well2_table        (well2_table),
        .depth_table        (depth_table),
        .clear_errors       (clear_errors),
        .clear_counters     (clear_counters),
        .bist_start         (bist_start),
        .status_word        (status_word),
        .error_flags        (error_flags),
        .conflict_time      (conflict_time),
        .conflict_owner     (conflict_owner),
        .conflict_partner   (conflict_partner),
        .bist_fail          (bist_fail_flags),
        .count_events       (count_events),
        .count_pairs        (count_pairs),
        .count_cycles       (count_cycles),
        .count_walks        (count_walks),
        .count_squashes     (count_squashes),
        .count_stale_drops  (count_stale_drops),
        .max_commit_latency (max_commit_latency),
        .max_commit_span    (max_commit_span),
        .max_decision_wait  (max_decision_wait),
        .queue_peak         (queue_peak),
        .particle_count     (particle_count),
        .max_epoch_count    (max_epoch_count),
        .now                (now)
    );

    bist_controller #(
        .MACROS (MACROS)
    ) u_bist (
        .clk          (clk),
        .reset        (core_reset),
        .start        (bist_start),
        .running      (bist_running),
        .done         (bist_done),
        .pass         (bist_pass),
        .soft_clear   (soft_clear),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .fail         (bist_fail),
        .fail_flags   (bist_fail_flags)
    );

    mesh_port u_mesh_port (
        .clk            (clk),
        .reset          (core_reset),
        .soft_clear     (soft_clear),
        .block          (mesh_block),
        .mesh_in_valid  (mesh_in_valid),
        .mesh_in_ready  (mesh_in_ready_reg),
        .mesh_in_data   (mesh_in_data),
        .mesh_out_valid (mesh_out_valid_reg),
        .mesh_out_ready (mesh_out_ready),
        .mesh_out_data  (mesh_out_data),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_op         (req_op),
        .req_id         (req_id),
        .req_time       (req_time),
        .req_type       (req_type),
        .req_tag        (req_tag),
        .req_state      (req_state),
        .horizon        (horizon),
        .horizon_taken  (horizon_taken),
        .horizon_room   (horizon_room),
        .msg_valid      (msg_valid),
        .msg_ready      (msg_ready),
        .msg_op         (msg_op),
        .msg_id         (msg_id),
        .msg_time       (msg_time),
        .msg_type       (msg_type),
        .msg_tag        (msg_tag),
        .msg_refused    (msg_refused),
        .msg_counters   (msg_counters),
        .msg_state      (msg_state)
    );

    commit_unit u_commit (
        .clk                (clk),
        .reset              (core_reset),
        .soft_clear         (soft_clear),
        .run                (run),
        .bist_running       (bist_running),
        .window_log2        (window_log2),
        .core2_table        (core2_table),
        .well2_table        (well2_table),
        .depth_table        (depth_table),
        .clear_errors       (clear_errors),
        .clear_counters     (clear_counters),
        .horizon            (horizon),
        .horizon_taken      (horizon_taken),
        .horizon_room       (horizon_room),
        .now                (now),
        .error_flags        (error_flags),
        .conflict_time      (conflict_time),
        .conflict_owner     (conflict_owner),
        .conflict_partner   (conflict_partner),
        .stopped            (status_stopped),
        .idle               (status_idle),
        .count_events       (count_events),
        .count_cycles       (count_cycles),
        .count_walks        (count_walks),
        .count_squashes     (count_squashes),
        .count_stale_drops  (count_stale_drops),
        .max_commit_latency (max_commit_latency),
        .max_commit_span    (max_commit_span),
        .max_decision_wait  (max_decision_wait),
        .max_epoch_count    (max_epoch_count),
        .spec_squash        (spec_squash),
        .spec_confirm       (spec_confirm),
        .head_valid         (head_valid),
        .head_entry         (head_entry),
        .pop                (pop),
        .queue_idle         (queue_idle),
        .ins_done           (ins_done),
        .evict_valid        (evict_valid),
        .evict_entry        (evict_entry),
        .walk_valid         (walk_valid),
        .walk_ready         (walk_ready),
        .walk_id            (walk_id),
        .walk_cell          (walk_cell),
        .walk_halo          (walk_halo),
        .walk_tag           (walk_tag),
        .walker_idle        (walker_idle),
        .walker_empty       (walker_empty),
        .walker_empty_tag   (walker_empty_tag),
        .min_empty          (min_empty),
        .min_empty_tag      (min_empty_tag),
        .cp_valid           (cp_valid),
        .cp_write           (cp_write),
        .cp_id              (cp_id),
        .cp_wstate          (cp_wstate),
        .cp_wtime           (cp_wtime),
        .cp_rstate          (cp_rstate),
        .cp_rtime           (cp_rtime),
        .cc_valid           (cc_valid),
        .cc_write           (cc_write),
        .cc_cell            (cc_cell),
        .cc_wdata           (cc_wdata),
        .cc_rdata           (cc_rdata),
        .alloc_req          (alloc_req),
        .alloc_done         (alloc_done),
        .alloc_ok           (alloc_ok),
        .alloc_id           (alloc_id),
        .free_req           (free_req),
        .free_id            (free_id),
        .target_taken       (target_taken),
        .fwd_valid          (fwd_valid),
        .fwd_id_a           (fwd_id_a),
        .fwd_state_a        (fwd_state_a),
        .fwd_time_a         (fwd_time_a),
        .fwd_id_b           (fwd_id_b),
        .fwd_state_b        (fwd_state_b),
        .fwd_time_b         (fwd_time_b),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_op             (req_op),
        .req_id             (req_id),
        .req_time           (req_time),
        .req_type           (req_type),
        .req_tag            (req_tag),
        .req_state          (req_state),
        .msg_valid          (msg_valid),
        .msg_ready          (msg_ready),
        .msg_op             (msg_op),
        .msg_id             (msg_id),
        .msg_time           (msg_time),
        .msg_type           (msg_type),
        .msg_tag            (msg_tag),
        .msg_refused        (msg_refused),
        .msg_counters       (msg_counters),
        .msg_state          (msg_state)
    );

    assign status_word = {9'b0, status_idle, bist_pass, bist_done, bist_running, status_stopped, run & (error_flags == 5'b0), store_init_done};

    cell_walker u_walker (
        .clk            (clk),
        .reset          (core_reset),
        .soft_clear     (soft_clear),
        .spec_squash    (spec_squash),
        .spec_confirm   (spec_confirm),
        .walk_valid     (walk_valid),
        .walk_ready     (walk_ready),
        .walk_id        (walk_id),
        .walk_cell      (walk_cell),
        .walk_halo      (walk_halo),
        .walk_tag       (walk_tag),
        .cell_read0     (cell_read0),
        .cell_addr0     (cell_addr0),
        .cell_read1     (cell_read1),
        .cell_addr1     (cell_addr1),
        .cell_grant     (cell_grant),
        .cell_rdata0    (cell_rdata0),
        .cell_rdata1    (cell_rdata1),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_start     (item_start),
        .item_i         (item_i),
        .item_j         (item_j),
        .item_self      (item_self),
        .item_last      (item_last),
        .item_tag       (item_tag),
        .item_halo_walk (item_halo_walk),
        .walk_empty     (walker_empty),
        .walk_empty_tag (walker_empty_tag),
        .idle           (walker_idle)
    );

    particle_store u_store (
        .clk            (clk),
        .reset          (core_reset),
        .soft_clear     (soft_clear),
        .test_enable    (test_enable),
        .init_done      (store_init_done),
        .spec_squash    (spec_squash),
        .spec_confirm   (spec_confirm),
        .cp_valid       (cp_valid),
        .cp_write       (cp_write),
        .cp_id          (cp_id),
        .cp_wstate      (cp_wstate),
        .cp_wtime       (cp_wtime),
        .cp_rstate      (cp_rstate),
        .cp_rtime       (cp_rtime),
        .cc_valid       (cc_valid),
        .cc_write       (cc_write),
        .cc_cell        (cc_cell),
        .cc_wdata       (cc_wdata),
        .cc_rdata       (cc_rdata),
        .alloc_req      (alloc_req),
        .alloc_done     (alloc_done),
        .alloc_ok       (alloc_ok),
        .alloc_id       (alloc_id),
        .free_req       (free_req),
        .free_id        (free_id),
        .target_taken   (target_taken),
        .particle_count (particle_count),
        .fwd_valid      (fwd_valid),
        .fwd_id_a       (fwd_id_a),
        .fwd_state_a    (fwd_state_a),
        .fwd_time_a     (fwd_time_a),
        .fwd_id_b       (fwd_id_b),
        .fwd_state_b    (fwd_state_b),
        .fwd_time_b     (fwd_time_b),
        .cell_read0     (cell_read0),
        .cell_addr0     (cell_addr0),
        .cell_read1     (cell_read1),
        .cell_addr1     (cell_addr1),
        .cell_grant     (cell_grant),
        .cell_rdata0    (cell_rdata0),
        .cell_rdata1    (cell_rdata1),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_start     (item_start),
        .item_i         (item_i),
        .item_j         (item_j),
        .item_self      (item_self),
        .item_last      (item_last),
        .item_tag       (item_tag),
        .item_halo_walk (item_halo_walk),
        .pr_valid       (pr_valid),
        .pr_start       (pr_start),
        .pr_i           (pr_i),
        .pr_j           (pr_j),
        .pr_state       (pr_state),
        .pr_time        (pr_time),
        .pr_self        (pr_self),
        .pr_last        (pr_last),
        .pr_tag         (pr_tag),
        .pr_halo_walk   (pr_halo_walk),
        .count_pairs    (count_pairs),
        .clear_counters (clear_counters),
        .run            (run),
        .bist_select    (bist_select),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_compare   (bist_compare),
        .bist_expect    (bist_expect),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail[5:0])
    );

    predict_unit u_predict (
        .clk                  (clk),
        .reset                (core_reset),
        .soft_clear           (soft_clear),
        .spec_squash          (spec_squash),
        .spec_confirm         (spec_confirm),
        .window_log2          (window_log2),
        .now                  (now),
        .fwd_valid            (fwd_valid),
        .fwd_time_a           (fwd_time_a),
        .core2_table          (core2_table),
        .well2_table          (well2_table),
        .pr_valid             (pr_valid),
        .pr_start             (pr_start),
        .pr_i                 (pr_i),
        .pr_j                 (pr_j),
        .pr_state             (pr_state),
        .pr_time              (pr_time),
        .pr_self              (pr_self),
        .pr_last              (pr_last),
        .pr_tag               (pr_tag),
        .pr_halo_walk         (pr_halo_walk),
        .res_valid            (res_valid),
        .res_event            (res_event),
        .res_time             (res_time),
        .res_owner            (res_owner),
        .res_partner          (res_partner),
        .res_owner_counter    (res_owner_counter),
        .res_partner_counter  (res_partner_counter),
        .res_shared           (res_shared),
        .res_last             (res_last),
        .res_tag              (res_tag)
    );

    event_min u_event_min (
        .clk                  (clk),
        .reset                (core_reset),
        .soft_clear           (soft_clear),
        .spec_squash          (spec_squash),
        .spec_confirm         (spec_confirm),
        .now                  (now),
        .res_valid            (res_valid),
        .res_event            (res_event),
        .res_time             (res_time),
        .res_owner            (res_owner),
        .res_partner          (res_partner),
        .res_owner_counter    (res_owner_counter),
        .res_partner_counter  (res_partner_counter),
        .res_shared           (res_shared),
        .res_last             (res_last),
        .res_tag              (res_tag),
        .ins_valid            (ins_valid),
        .ins_ready            (ins_ready),
        .ins_entry            (ins_entry),
        .walk_empty           (min_empty),
        .walk_empty_tag       (min_empty_tag)
    );

    event_queue #(
        .QUEUE_NODES (QUEUE_NODES)
    ) u_queue (
        .clk          (clk),
        .reset        (core_reset),
        .soft_clear   (soft_clear),
        .test_enable  (test_enable),
        .ins_valid    (ins_valid),
        .ins_ready    (ins_ready),
        .ins_entry    (ins_entry),
        .ins_done     (ins_done),
        .head_valid   (head_valid),
        .head_entry   (head_entry),
        .pop          (pop),
        .idle         (queue_idle),
        .evict_valid  (evict_valid),
        .evict_entry  (evict_entry),
        .count        (queue_count),
        .peak         (queue_peak),
        .clear_peak   (clear_counters),
        .run          (run),
        .bist_select  (bist_select),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[MACROS-1:6])
    );

endmodule
