// Commit unit

module commit_unit (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         run,
    input  wire         bist_running,
    input  wire [4:0]   window_log2,
    input  wire [77:0]  core2_table,
    input  wire [77:0]  well2_table,
    input  wire [71:0]  depth_table,
    input  wire         clear_errors,
    input  wire         clear_counters,
    input  wire [23:0]  horizon,
    input  wire         horizon_taken,
    output wire         horizon_room,
    output reg  [23:0]  now,
    output reg  [4:0]   error_flags,
    output reg  [23:0]  conflict_time,
    output reg  [8:0]   conflict_owner,
    output reg  [8:0]   conflict_partner,
    output wire         stopped,
    output wire         idle,
    output reg  [31:0]  count_events,
    output reg  [31:0]  count_cycles,
    output reg  [31:0]  count_walks,
    output reg  [15:0]  count_squashes,
    output reg  [15:0]  count_stale_drops,
    output reg  [7:0]   max_commit_latency,
    output reg  [9:0]   max_commit_span,
    output reg  [9:0]   max_decision_wait,
    output reg  [3:0]   max_epoch_count,
    output wire         spec_squash,
    output wire         spec_confirm,
    input  wire         head_valid,
    input  wire [45:0]  head_entry,
    output wire         pop,
    input  wire         queue_idle,
    input  wire         ins_done,
    input  wire         evict_valid,
    input  wire [45:0]  evict_entry,
    output wire         walk_valid,
    input  wire         walk_ready,
    output wire [8:0]   walk_id,
    output wire [8:0]   walk_cell,
    output wire         walk_halo,
    output wire         walk_tag,
    input  wire         walker_idle,
    input  wire         walker_empty,
    input  wire         walker_empty_tag,
    input  wire         min_empty,
    input  wire         min_empty_tag,
    output wire         cp_valid,
    output wire         cp_write,
    output wire [8:0]   cp_id,
    output wire [127:0] cp_wstate,
    output wire [31:0]  cp_wtime,
    input  wire [127:0] cp_rstate,
    input  wire [31:0]  cp_rtime,
    output wire         cc_valid,
    output wire         cc_write,
    output wire [8:0]   cc_cell,
    output wire [33:0]  cc_wdata,
    input  wire [33:0]  cc_rdata,
    output wire         alloc_req,
    input  wire         alloc_done,
    input  wire         alloc_ok,
    input  wire [8:0]   alloc_id,
    output wire         free_req,
    output wire [8:0]   free_id,
    input  wire         target_taken,
    output reg          fwd_valid,
    output wire [8:0]   fwd_id_a,
    output wire [127:0] fwd_state_a,
    output wire [31:0]  fwd_time_a,
    output wire [8:0]   fwd_id_b,
    output wire [127:0] fwd_state_b,
    output wire [31:0]  fwd_time_b,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [3:0]   req_op,
    input  wire [8:0]   req_id,
    input  wire [23:0]  req_time,
    input  wire [3:0]   req_type,
    input  wire [15:0]  req_tag,
    input  wire [127:0] req_state,
    output wire         msg_valid,
    input  wire         msg_ready,
    output reg  [3:0]   msg_op,
    output reg  [8:0]   msg_id,
    output reg  [23:0]  msg_time,
    output reg  [3:0]   msg_type,
    output reg  [15:0]  msg_tag,
    output reg          msg_refused,
    output reg  [7:0]   msg_counters,
    output reg  [127:0] msg_state
);

    // Mesh operation codes
    localparam OP_LOAD        = 4'd1;
    localparam OP_HALO_ARRIVE = 4'd2;
    localparam OP_HALO_UPDATE = 4'd3;
    localparam OP_REMOVE      = 4'd4;
    localparam OP_READ        = 4'd6;

    localparam MSG_ID_ASSIGNED = 4'd1;
    localparam MSG_HALO_EXPORT = 4'd2;
    localparam MSG_MIGRATE     = 4'd3;
    localparam MSG_STATE       = 4'd4;
    localparam MSG_HEAD_TIME   = 4'd5;

    localparam ERROR_QUEUE_OVERFLOW = 0;
    localparam ERROR_CELL_OVERFLOW  = 1;
    localparam ERROR_STORE_FULL     = 2;
    localparam ERROR_COUNTER_ALIAS  = 3;
    localparam ERROR_TICK_CONFLICT  = 4;

    // Sequencer states
    localparam S_IDLE           = 6'd0;
    localparam S_PEEK_PARTNER   = 6'd2;
    localparam S_PEEK_WAIT      = 6'd3;
    localparam S_PEEK_CHECK     = 6'd4;
    localparam S_DROP           = 6'd5;
    localparam S_STALE_WALK     = 6'd6;
    localparam S_HEAD_TIME      = 6'd7;
    localparam S_HOLD           = 6'd8;
    localparam S_COMPUTE        = 6'd9;
    localparam S_WALK_OWNER     = 6'd10;
    localparam S_WALK_PARTNER   = 6'd11;
    localparam S_CONFIRM_WAIT   = 6'd12;
    localparam S_REREAD_OWNER   = 6'd13;
    localparam S_REREAD_PARTNER = 6'd14;
    localparam S_REREAD_CHECK   = 6'd15;
    localparam S_WRITE_OWNER    = 6'd16;
    localparam S_WRITE_PARTNER  = 6'd17;
    localparam S_CELLS_OWNER    = 6'd18;
    localparam S_CELLS_PARTNER  = 6'd19;
    localparam S_MSG_OWNER      = 6'd20;
    localparam S_MSG_PARTNER    = 6'd21;
    localparam S_CELL_START     = 6'd22;
    localparam S_CELL_READ_OLD  = 6'd23;
    localparam S_CELL_HOLD_OLD  = 6'd24;
    localparam S_CELL_WRITE_OLD = 6'd25;
    localparam S_CELL_READ_NEW  = 6'd26;
    localparam S_CELL_HOLD_NEW  = 6'd27;
    localparam S_CELL_WRITE_NEW = 6'd28;
    localparam S_LOAD_ALLOC     = 6'd29;
    localparam S_LOAD_WAIT      = 6'd30;
    localparam S_PART_READ      = 6'd31;
    localparam S_PART_CAPTURE   = 6'd32;
    localparam S_PART_APPLY     = 6'd33;
    localparam S_LOAD_REPLY     = 6'd34;
    localparam S_LOAD_WALK      = 6'd35;
    localparam S_UPDATE_WALK    = 6'd36;
    localparam S_READ_REPLY     = 6'd37;
    localparam S_REQ_DONE       = 6'd38;
    localparam S_STALE_CONFIRM  = 6'd39;
    localparam S_STALE_POP      = 6'd40;
    localparam S_CONFLICT_WAIT  = 6'd41;
    localparam S_CONFLICT       = 6'd42;

    wire clear;

    assign clear = reset | soft_clear;

    reg  [5:0]  state;
    reg  [5:0]  cell_return;
    reg  [45:0] peek_entry;
    reg  [23:0] event_time;
    reg         stale_partner;
    reg         reread_mismatch;
    reg         partner_mismatch;
    reg  [3:0]  head_time_owed;
    reg         horizon_seen;
    wire        head_time_armed;
    reg  [23:0] report_time;
    reg  [8:0]  target_id;
    reg         refused;
    reg  [5:0]  untagged_walks;
    wire [6:0] walks_in_flight;
    wire       walk_room;
    wire       walk_request;
    wire       walk_accept;
    reg  [5:0]  tagged_walks;

    wire [8:0]  owner_id;
    wire [8:0]  partner_id;
    wire        crossing;

    assign owner_id   = peek_entry[25:17];
    assign partner_id = peek_entry[16:8];
    assign crossing   = (owner_id == partner_id);

    // Compares on the queue head and the event time. Each borrow is found in
    // 4-bit groups, from the group's own borrow and whether a borrow from
    // below passes it. The group results are kept, because flat synthesis
    // otherwise maps a compare onto a ripple chain as long as its width.
    wire [19:0] head_tick;
    wire [19:0] now_tick;
    wire [19:0] request_tick;
    wire [23:0] horizon_low;
    wire [23:0] event_low;
    wire [23:0] request_low;
    wire [47:0] head_padded;
    wire [47:0] peek_padded;

    (* keep *) wire [4:0]  wrap_group_less;
    (* keep *) wire [4:0]  wrap_group_pass;
    (* keep *) wire [4:0]  borrow_group_less;
    (* keep *) wire [4:0]  borrow_group_pass;
    (* keep *) wire [5:0]  horizon_group_less;
    (* keep *) wire [5:0]  horizon_group_pass;
    (* keep *) wire [5:0]  update_group_less;
    (* keep *) wire [5:0]  update_group_pass;
    (* keep *) wire [11:0] head_group_equal;

    assign head_tick    = {2'b00, head_entry[45:28]};
    assign now_tick     = {2'b00, now[17:0]};
    assign request_tick = {2'b00, req_time[17:0]};
    assign horizon_low = {1'b0, horizon[22:0]};
    assign event_low   = {1'b0, event_time[22:0]};
    assign request_low = {1'b0, req_time[22:0]};
    assign head_padded = {2'b00, head_entry};
    assign peek_padded = {2'b00, peek_entry};

    genvar g;

    generate
        for (g = 0; g < 5; g = g + 1) begin : head_group
            assign wrap_group_less[g]    = (head_tick[4*g+3:4*g] < now_tick[4*g+3:4*g]);
            assign wrap_group_pass[g]    = &(~head_tick[4*g+3:4*g] | now_tick[4*g+3:4*g]);
            assign borrow_group_less[g]  = (request_tick[4*g+3:4*g] < head_tick[4*g+3:4*g]);
            assign borrow_group_pass[g]  = &(~request_tick[4*g+3:4*g] | head_tick[4*g+3:4*g]);
        end
        for (g = 0; g < 6; g = g + 1) begin : event_group
            assign horizon_group_less[g]  = (horizon_low[4*g+3:4*g] < event_low[4*g+3:4*g]);
            assign horizon_group_pass[g]  = &(~horizon_low[4*g+3:4*g] | event_low[4*g+3:4*g]);
            assign update_group_less[g]   = (request_low[4*g+3:4*g] < event_low[4*g+3:4*g]);
            assign update_group_pass[g]   = &(~request_low[4*g+3:4*g] | event_low[4*g+3:4*g]);
        end
        for (g = 0; g < 12; g = g + 1) begin : entry_group
            assign head_group_equal[g] = (head_padded[4*g+3:4*g] == peek_padded[4*g+3:4*g]);
        end
    endgenerate

    // Combine the groups, lowest first
    reg head_wrap;
    reg request_borrow;
    reg horizon_borrow;
    reg update_borrow;

    integer group;

    always @* begin
        head_wrap = 1'b0;
        request_borrow = 1'b0;
        for (group = 0; group < 5; group = group + 1) begin
            head_wrap = wrap_group_less[group] | (wrap_group_pass[group] & head_wrap);
            request_borrow = borrow_group_less[group] | (borrow_group_pass[group] & request_borrow);
        end
        horizon_borrow = 1'b0;
        update_borrow = 1'b0;
        for (group = 0; group < 6; group = group + 1) begin
            horizon_borrow = horizon_group_less[group] | (horizon_group_pass[group] & horizon_borrow);
            update_borrow = update_group_less[group] | (update_group_pass[group] & update_borrow);
        end
    end

    wire head_equal;

    assign head_equal = &head_group_equal;

    // Full event time of a queue entry. The entry lies within the window
    // after now, so its time is now's bits above bit 18, plus one when the
    // 18-bit time has wrapped below now. A compare replaces the two adds.
    wire [23:0] head_time;

    assign head_time = {now[23:18] + {5'd0, head_wrap}, head_entry[45:28]};

    // Datapath
    wire         datapath_start;
    wire         load_owner;
    wire         load_partner;
    wire [127:0] owner_state;
    wire [31:0]  owner_time;
    wire [127:0] partner_state;
    wire [31:0]  partner_time;
    wire         datapath_done;
    wire [2:0]   event_kind;
    wire [127:0] new_owner_state;
    wire [31:0]  new_owner_time;
    wire [127:0] new_partner_state;
    wire [31:0]  new_partner_time;
    wire [3:0]   owner_epoch;
    wire [3:0]   partner_epoch;
    wire         owner_alias;
    wire         partner_alias;

    assign datapath_start = (state == S_PEEK_PARTNER);
    assign load_owner     = (state == S_PEEK_PARTNER) || (state == S_PART_CAPTURE);
    assign load_partner   = (state == S_PEEK_WAIT);

    commit_datapath u_datapath (
        .clk               (clk),
        .reset             (clear),
        .start             (datapath_start),
        .crossing          (crossing),
        .event_time        (event_time),
        .load_owner        (load_owner),
        .load_partner      (load_partner),
        .read_state        (cp_rstate),
        .read_time         (cp_rtime),
        .window_log2       (window_log2),
        .core2_table       (core2_table),
        .well2_table       (well2_table),
        .depth_table       (depth_table),
        .owner_state       (owner_state),
        .owner_time        (owner_time),
        .partner_state     (partner_state),
        .partner_time      (partner_time),
        .done              (datapath_done),
        .kind              (event_kind),
        .new_owner_state   (new_owner_state),
        .new_owner_time    (new_owner_time),
        .new_partner_state (new_partner_state),
        .new_partner_time  (new_partner_time),
        .owner_epoch       (owner_epoch),
        .partner_epoch     (partner_epoch),
        .owner_alias       (owner_alias),
        .partner_alias     (partner_alias)
    );

    // Cells of the particles before and after
    wire [8:0] owner_cell;
    wire [8:0] partner_cell;
    wire [8:0] new_owner_cell;
    wire [8:0] new_partner_cell;
    wire [8:0] request_cell;

    assign owner_cell       = {owner_state[127:125], owner_state[105:103], owner_state[83:81]};
    assign partner_cell     = {partner_state[127:125], partner_state[105:103], partner_state[83:81]};
    assign new_owner_cell   = {new_owner_state[127:125], new_owner_state[105:103], new_owner_state[83:81]};
    assign new_partner_cell = {new_partner_state[127:125], new_partner_state[105:103], new_partner_state[83:81]};
    assign request_cell     = {req_state[127:125], req_state[105:103], req_state[83:81]};

    wire owner_border;
    wire owner_halo_cell;
    wire partner_border;
    wire partner_halo_cell;

    commit_cell_class u_owner_class (
        .position  (new_owner_state[127:62]),
        .halo_cell (owner_halo_cell),
        .border    (owner_border)
    );

    commit_cell_class u_partner_class (
        .position  (new_partner_state[127:62]),
        .halo_cell (partner_halo_cell),
        .border    (partner_border)
    );

    // Messages made by the event, for particles that were local before it
    wire       owner_sends;
    wire       partner_sends;
    wire [3:0] owner_message;
    wire [3:0] partner_message;

    assign owner_sends     = !owner_state[3] && (owner_halo_cell || owner_border);
    assign partner_sends   = !partner_state[3] && (partner_halo_cell || partner_border);
    assign owner_message   = owner_halo_cell ? MSG_MIGRATE : MSG_HALO_EXPORT;
    assign partner_message = partner_halo_cell ? MSG_MIGRATE : MSG_HALO_EXPORT;

    // Time comparisons, modulo 2^24, by the sign of the difference
    wire beyond_horizon;
    wire update_first;

    assign beyond_horizon = horizon[23] ^ event_time[23] ^ horizon_borrow;
    assign update_first   = req_time[23] ^ event_time[23] ^ update_borrow;

    // Take the sign of req_time - head_time from the two 20-bit borrows and
    // the epochs, so that no add waits for head_time
    wire [5:0] request_epoch_gap;
    wire       update_before_head;

    assign request_epoch_gap  = req_time[23:18] - now[23:18] - {5'd0, head_wrap} - {5'd0, request_borrow};
    assign update_before_head = request_epoch_gap[5];

    // Commit permission and the horizon stop
    wire any_error;
    wire may_commit;
    wire horizon_stop;

    assign any_error    = (error_flags != 5'd0);
    assign may_commit   = run && !any_error && !bist_running;
    assign horizon_stop = run && !any_error && beyond_horizon;

    // Mesh requests run only with no peek open. A halo update also waits
    // until no walk is in flight and every entry left is later than it.
    wire update_waiting;
    wire update_clear;
    wire request_go;

    assign update_waiting = req_valid && (req_op == OP_HALO_UPDATE);

    // Register the order of a waiting update and the head. The registered
    // compare is current when the queue was idle and the same update was
    // already waiting in the cycle before, so a new update or a new head
    // waits one cycle for it. This keeps the head arithmetic off the
    // sequencer's decision.
    reg update_before_head_reg;
    reg update_compare_current;

    always @(posedge clk) begin
        if (clear) begin
            update_before_head_reg <= 1'b0;
            update_compare_current <= 1'b0;
        end else begin
            update_before_head_reg <= update_before_head;
            update_compare_current <= queue_idle && update_waiting && !req_ready;
        end
    end

    wire update_precedes;
    wire update_may_precede;

    assign update_precedes    = update_compare_current && update_before_head_reg;
    assign update_may_precede = !update_compare_current || update_before_head_reg;

    assign update_clear = (untagged_walks == 6'd0) && (tagged_walks == 6'd0) && queue_idle && (!head_valid || update_precedes);
    assign request_go   = req_valid && !bist_running && (!update_waiting || update_clear);

    // Do not peek a head that a waiting update must precede
    wire peek_go;

    assign peek_go = head_valid && queue_idle && !bist_running && !(update_waiting && update_may_precede);

    // Take the head and read its owner in the same cycle. A due eviction
    // check goes first, so that the particle channel's ID select in the
    // idle state rests on registers alone.
    wire evict_due;
    wire peek_take;

    assign peek_take = (state == S_IDLE) && !request_go && run && !any_error && horizon_seen && peek_go && !evict_due;

    // Conditions of the open peek
    wire head_same;
    wire head_moved;
    wire squash_now;
    wire peek_open;
    wire confirm_ready;

    assign peek_open = (state == S_COMPUTE) || (state == S_WALK_OWNER) || (state == S_WALK_PARTNER) ||
                       (state == S_CONFIRM_WAIT) || (state == S_REREAD_OWNER) || (state == S_REREAD_PARTNER) ||
                       (state == S_REREAD_CHECK);
    assign head_moved = queue_idle && (!head_valid || !head_equal);

    // A head whose only stale particle is the partner is dropped at a
    // decision point. Its owner's walk starts at once with the tag, and the
    // drop confirms it in the cycle after the head is found unchanged, as a
    // commit confirms its peek.
    wire stale_open;

    assign stale_open = (state == S_STALE_WALK) || (state == S_STALE_CONFIRM);
    // Register the squash causes, because the broadcast reaches every unit; a squash one cycle late is safe since confirm needs head_same
    reg squash_cause;

    always @(posedge clk) begin
        if (reset || soft_clear)
            squash_cause <= 1'b0;
        else
            squash_cause <= head_moved || !may_commit || (update_waiting && update_first);
    end

    // The partner's counter, read again, arrives late from its bank, so it is
    // registered and a mismatch squashes in the owner's write cycle instead
    wire write_refused;

    assign write_refused = (state == S_WRITE_OWNER) && partner_mismatch;
    assign squash_now    = (peek_open && (squash_cause || ((state == S_REREAD_CHECK) && reread_mismatch))) ||
                           (stale_open && squash_cause) || write_refused;
    assign head_same     = queue_idle && head_valid && head_equal;
    assign confirm_ready = (untagged_walks == 6'd0) && head_same;

    // Hold at the head while commits are not allowed
    wire hold_release;

    assign hold_release = !head_same || !may_commit || !beyond_horizon;

    // Report only once every walk has landed, so that the head is final
    wire settled;

    assign settled = (untagged_walks == 6'd0) && (tagged_walks == 6'd0) && queue_idle;

    // Staleness of the peeked entry
    wire owner_stale;
    wire partner_stale;

    assign owner_stale   = !owner_state[2] || (owner_time[3:0] != peek_entry[7:4]);
    assign partner_stale = !partner_state[2] || (partner_time[3:0] != peek_entry[3:0]);

    // Shared pairs committed at the current tick, newest first
    reg  [3:0] tick_pair_valid;
    reg  [8:0] tick_pair_owner [0:3];
    reg  [8:0] tick_pair_partner [0:3];

    wire       head_shared;
    wire       head_tie;
    wire [3:0] tick_pair_match;

    assign head_shared = !peek_entry[27];
    assign head_tie    = peek_entry[26];

    generate
        for (g = 0; g < 4; g = g + 1) begin : tick_pair
            assign tick_pair_match[g] = tick_pair_valid[g] &&
                                        (((tick_pair_owner[g] == owner_id) && (tick_pair_partner[g] == partner_id)) ||
                                         ((tick_pair_owner[g] == partner_id) && (tick_pair_partner[g] == owner_id)));
        end
    endgenerate

    // Register each same-tick compare where it is made. The owner's time
    // word is held from S_PEEK_WAIT and the peeked entry from the head take,
    // so these are current in S_PEEK_CHECK.
    reg owner_at_event;
    reg owner_once;
    reg pair_committed;
    reg event_at_now;

    always @(posedge clk) begin
        owner_at_event <= (owner_time[31:8] == event_time);
        owner_once     <= (owner_time[3:0] == peek_entry[7:4] + 4'd1);
        pair_committed <= |tick_pair_match;
        event_at_now   <= (event_time == now);
    end

    // The partner's time word arrives in S_PEEK_CHECK, so its compares go
    // straight into the conflict flag, which the next state reads
    wire partner_at_event;
    wire partner_once;
    wire owner_moved_at_event;
    wire partner_moved_at_event;
    wire live_conflict;
    wire stale_conflict;

    assign partner_at_event       = (partner_time[31:8] == event_time);
    assign partner_once           = (partner_time[3:0] == peek_entry[3:0] + 4'd1);
    assign owner_moved_at_event   = owner_state[2] && owner_once && owner_at_event;
    assign partner_moved_at_event = partner_state[2] && partner_once && partner_at_event;
    assign live_conflict          = head_tie || (head_shared && (owner_at_event || partner_at_event));
    // A tied head is never the mirror of a committed pair: its tie stands
    // for a second shared event, which the mirror's commit does not settle
    assign stale_conflict         = head_shared && (owner_moved_at_event || partner_moved_at_event) &&
                                    !(pair_committed && event_at_now && !head_tie);

    reg head_conflict;

    always @(posedge clk) begin
        if (clear)
            head_conflict <= 1'b0;
        else if (state == S_PEEK_CHECK)
            head_conflict <= (owner_stale || partner_stale) ? stale_conflict : live_conflict;
    end

    // Request write-back of a halo update or a removal
    wire [31:0] request_time_word;
    wire [3:0]  request_epoch;
    wire        request_alias;

    commit_writeback u_request_writeback (
        .old_time    (owner_time),
        .event_time  (req_time),
        .window_log2 (window_log2),
        .new_time    (request_time_word),
        .epoch_count (request_epoch),
        .alias_error (request_alias)
    );

    // Judge the target by its ID's occupancy, which the reset clears, since
    // the state word of an ID not taken since the reset holds old or random bits
    wire request_target_live;
    wire request_removal;

    assign request_target_live = target_taken && owner_state[2] && ((req_op != OP_HALO_UPDATE) || owner_state[3]);
    assign request_removal     = (req_op == OP_REMOVE);

    // Cell list job: unlist from the old cell, list in the new one
    reg  [8:0]  cell_id;
    reg  [8:0]  cell_old;
    reg  [8:0]  cell_new;
    reg         cell_remove;
    reg         cell_insert;
    reg  [33:0] cell_word;

    wire [8:0]  cell_address;
    wire [33:0] cell_cleared;
    wire [33:0] cell_listed;
    wire        cell_full;

    assign cell_address = ((state == S_CELL_READ_OLD) || (state == S_CELL_WRITE_OLD)) ? cell_old : cell_new;

    assign cell_cleared[9:0]   = (cell_word[9] && (cell_word[8:0] == cell_id)) ? 10'd0 : cell_word[9:0];
    assign cell_cleared[19:10] = (cell_word[19] && (cell_word[18:10] == cell_id)) ? 10'd0 : cell_word[19:10];
    assign cell_cleared[29:20] = (cell_word[29] && (cell_word[28:20] == cell_id)) ? 10'd0 : cell_word[29:20];
    assign cell_cleared[33:30] = cell_word[33:30];

    assign cell_full = cell_word[9] && cell_word[19] && cell_word[29];

    assign cell_listed = !cell_word[9]  ? {cell_word[33:10], 1'b1, cell_id} :
                         !cell_word[19] ? {cell_word[33:20], 1'b1, cell_id, cell_word[9:0]} :
                         !cell_word[29] ? {cell_word[33:30], 1'b1, cell_id, cell_word[19:0]} :
                                          {cell_word[33:31], 1'b1, cell_word[29:0]};

    // Sequencer
    always @(posedge clk) begin
        if (clear || bist_running) begin
            state           <= S_IDLE;
            cell_return     <= S_IDLE;
            peek_entry      <= 46'd0;
            event_time      <= 24'd0;
            report_time     <= 24'd0;
            stale_partner   <= 1'b0;
            reread_mismatch <= 1'b0;
            partner_mismatch <= 1'b0;
            target_id       <= 9'd0;
            refused         <= 1'b0;
            cell_id         <= 9'd0;
            cell_old        <= 9'd0;
            cell_new        <= 9'd0;
            cell_remove     <= 1'b0;
            cell_insert     <= 1'b0;
            cell_word       <= 34'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (request_go) begin
                        target_id <= req_id;
                        refused   <= 1'b0;
                        if ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE))
                            state <= S_LOAD_ALLOC;
                        else if ((req_op == OP_HALO_UPDATE) || (req_op == OP_REMOVE) || (req_op == OP_READ))
                            state <= S_PART_READ;
                        else
                            state <= S_REQ_DONE;
                    end else if (run && any_error) begin
                        if (head_time_armed && settled) begin
                            report_time <= head_valid ? head_time : horizon;
                            state       <= S_HEAD_TIME;
                        end
                    end else if (peek_take) begin
                        peek_entry <= head_entry;
                        event_time <= head_time;
                        state      <= S_PEEK_PARTNER;
                    end else if (run && head_time_armed && settled && !head_valid) begin
                        report_time <= horizon;
                        state       <= S_HEAD_TIME;
                    end
                end

                // Peek: read the partner and apply the head rules
                S_PEEK_PARTNER: begin
                    state <= S_PEEK_WAIT;
                end
                S_PEEK_WAIT: begin
                    state <= S_PEEK_CHECK;
                end
                S_PEEK_CHECK: begin
                    stale_partner <= !owner_stale && partner_stale;
                    // A waiting request goes ahead of a head that the
                    // horizon allows, since it may have come before the
                    // HORIZON that allows it; the head is peeked again
                    if (owner_stale || partner_stale)
                        state <= S_DROP;
                    else if (may_commit && !beyond_horizon && request_go)
                        state <= S_IDLE;
                    else if (may_commit && !beyond_horizon)
                        state <= S_COMPUTE;
                    else
                        state <= S_HOLD;
                end
                S_DROP: begin
                    if (head_conflict)
                        state <= S_CONFLICT_WAIT;
                    else if (head_same && stale_partner)
                        state <= S_STALE_WALK;
                    else
                        state <= S_IDLE;
                end
                S_STALE_WALK: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (walk_accept)
                        state <= S_STALE_CONFIRM;
                end
                S_STALE_CONFIRM: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (confirm_ready)
                        state <= S_STALE_POP;
                end
                S_STALE_POP: begin
                    state <= S_IDLE;
                end
                S_HEAD_TIME: begin
                    if (msg_ready)
                        state <= S_HOLD;
                end
                S_HOLD: begin
                    if (hold_release)
                        state <= S_IDLE;
                    else if (request_go) begin
                        target_id <= req_id;
                        refused   <= 1'b0;
                        if ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE))
                            state <= S_LOAD_ALLOC;
                        else if ((req_op == OP_HALO_UPDATE) || (req_op == OP_REMOVE) || (req_op == OP_READ))
                            state <= S_PART_READ;
                        else
                            state <= S_REQ_DONE;
                    end else if (head_time_armed && settled) begin
                        report_time <= event_time;
                        state       <= S_HEAD_TIME;
                    end
                end

                // Compute, start the tagged walks and wait for the confirmation
                S_COMPUTE: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (head_conflict)
                        state <= S_CONFLICT_WAIT;
                    else if (datapath_done)
                        state <= S_WALK_OWNER;
                end

                // Stop on a same-tick conflict at the decision point, with
                // the head left in the queue
                S_CONFLICT_WAIT: begin
                    if (squash_cause)
                        state <= S_IDLE;
                    else if (settled && head_same)
                        state <= S_CONFLICT;
                end
                S_CONFLICT: begin
                    state <= S_IDLE;
                end
                S_WALK_OWNER: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (walk_accept)
                        state <= crossing ? S_CONFIRM_WAIT : S_WALK_PARTNER;
                end
                S_WALK_PARTNER: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (walk_accept)
                        state <= S_CONFIRM_WAIT;
                end
                S_CONFIRM_WAIT: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else if (confirm_ready)
                        state <= S_REREAD_OWNER;
                end
                S_REREAD_OWNER: begin
                    if (squash_now)
                        state <= S_IDLE;
                    else
                        state <= S_REREAD_PARTNER;
                end
                S_REREAD_PARTNER: begin
                    reread_mismatch <= (cp_rtime[3:0] != peek_entry[7:4]);
                    if (squash_now)
                        state <= S_IDLE;
                    else
                        state <= S_REREAD_CHECK;
                end
                S_REREAD_CHECK: begin
                    partner_mismatch <= (cp_rtime[3:0] != peek_entry[3:0]);
                    if (squash_now)
                        state <= S_IDLE;
                    else
                        state <= S_WRITE_OWNER;
                end

                // Write back, then update the cell lists and send the messages
                S_WRITE_OWNER: begin
                    if (write_refused)
                        state <= S_IDLE;
                    else
                        state <= crossing ? S_CELLS_OWNER : S_WRITE_PARTNER;
                end
                S_WRITE_PARTNER: begin
                    state <= S_CELLS_OWNER;
                end
                S_CELLS_OWNER: begin
                    cell_id     <= owner_id;
                    cell_old    <= owner_cell;
                    cell_new    <= new_owner_cell;
                    cell_remove <= (owner_cell != new_owner_cell);
                    cell_insert <= (owner_cell != new_owner_cell);
                    cell_return <= crossing ? S_MSG_OWNER : S_CELLS_PARTNER;
                    state       <= S_CELL_START;
                end
                S_CELLS_PARTNER: begin
                    cell_id     <= partner_id;
                    cell_old    <= partner_cell;
                    cell_new    <= new_partner_cell;
                    cell_remove <= (partner_cell != new_partner_cell);
                    cell_insert <= (partner_cell != new_partner_cell);
                    cell_return <= S_MSG_OWNER;
                    state       <= S_CELL_START;
                end
                S_MSG_OWNER: begin
                    if (!owner_sends || msg_ready)
                        state <= crossing ? S_IDLE : S_MSG_PARTNER;
                end
                S_MSG_PARTNER: begin
                    if (!partner_sends || msg_ready)
                        state <= S_IDLE;
                end

                // Cell list read-modify-write
                // Hold a pair event's move until its walks have read every
                // cell. A walk that read the new cell before the insert and
                // the old one after the remove would miss the particle.
                S_CELL_START: begin
                    if (cell_remove && cell_insert && !crossing && !walker_idle)
                        state <= S_CELL_START;
                    else if (cell_remove)
                        state <= S_CELL_READ_OLD;
                    else if (cell_insert)
                        state <= S_CELL_READ_NEW;
                    else
                        state <= cell_return;
                end
                S_CELL_READ_OLD: begin
                    state <= S_CELL_HOLD_OLD;
                end
                S_CELL_HOLD_OLD: begin
                    cell_word <= cc_rdata;
                    state     <= S_CELL_WRITE_OLD;
                end
                S_CELL_WRITE_OLD: begin
                    state <= cell_insert ? S_CELL_READ_NEW : cell_return;
                end
                S_CELL_READ_NEW: begin
                    state <= S_CELL_HOLD_NEW;
                end
                S_CELL_HOLD_NEW: begin
                    cell_word <= cc_rdata;
                    state     <= S_CELL_WRITE_NEW;
                end
                S_CELL_WRITE_NEW: begin
                    state <= cell_return;
                end

                // Mesh requests
                S_LOAD_ALLOC: begin
                    state <= S_LOAD_WAIT;
                end
                S_LOAD_WAIT: begin
                    if (alloc_done) begin
                        target_id <= alloc_ok ? alloc_id : 9'd0;
                        refused   <= !alloc_ok;
                        state     <= alloc_ok ? S_PART_READ : S_LOAD_REPLY;
                    end
                end
                S_PART_READ: begin
                    state <= S_PART_CAPTURE;
                end
                S_PART_CAPTURE: begin
                    state <= S_PART_APPLY;
                end
                S_PART_APPLY: begin
                    cell_id <= target_id;
                    if ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE)) begin
                        cell_new    <= request_cell;
                        cell_remove <= 1'b0;
                        cell_insert <= 1'b1;
                        cell_return <= S_LOAD_REPLY;
                        state       <= S_CELL_START;
                    end else if (req_op == OP_READ) begin
                        state <= S_READ_REPLY;
                    end else if (!request_target_live) begin
                        state <= S_REQ_DONE;
                    end else if (!request_removal) begin
                        cell_old    <= owner_cell;
                        cell_new    <= request_cell;
                        cell_remove <= (owner_cell != request_cell);
                        cell_insert <= (owner_cell != request_cell);
                        cell_return <= S_UPDATE_WALK;
                        state       <= S_CELL_START;
                    end else begin
                        cell_old    <= owner_cell;
                        cell_remove <= 1'b1;
                        cell_insert <= 1'b0;
                        cell_return <= S_REQ_DONE;
                        state       <= S_CELL_START;
                    end
                end
                S_LOAD_REPLY: begin
                    if (msg_ready)
                        state <= refused ? S_REQ_DONE : S_LOAD_WALK;
                end
                S_LOAD_WALK: begin
                    if (walk_accept)
                        state <= S_REQ_DONE;
                end
                S_UPDATE_WALK: begin
                    if (walk_accept)
                        state <= S_REQ_DONE;
                end
                S_READ_REPLY: begin
                    if (msg_ready)
                        state <= S_REQ_DONE;
                end
                S_REQ_DONE: begin
                    state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Queue and speculation pulses
    wire drop_pop;
    wire stale_pop;
    wire commit_pop;

    assign stale_pop    = (state == S_STALE_POP);
    assign drop_pop     = ((state == S_DROP) && head_same && !stale_partner && !head_conflict) || stale_pop;
    assign commit_pop   = crossing ? ((state == S_WRITE_OWNER) && !write_refused) : (state == S_WRITE_PARTNER);
    assign pop          = drop_pop || commit_pop;
    assign spec_confirm = commit_pop || stale_pop;
    assign spec_squash  = squash_now;

    // Forward the new states from the result until the confirmation
    always @(posedge clk) begin
        if (clear || bist_running)
            fwd_valid <= 1'b0;
        else if (squash_now || commit_pop)
            fwd_valid <= 1'b0;
        else if ((state == S_COMPUTE) && datapath_done && !head_conflict)
            fwd_valid <= 1'b1;
    end

    assign fwd_id_a    = owner_id;
    assign fwd_state_a = new_owner_state;
    assign fwd_time_a  = new_owner_time;
    assign fwd_id_b    = partner_id;
    assign fwd_state_b = new_partner_state;
    assign fwd_time_b  = new_partner_time;

    // Walk requests
    wire walk_event;

    assign walk_event = ((state == S_WALK_OWNER) || (state == S_WALK_PARTNER) || (state == S_STALE_WALK)) && !squash_now;
    // Keep at most four walks in flight, because the running minimum holds four entries and the prediction unit never stalls

    assign walks_in_flight = {1'b0, untagged_walks} + {1'b0, tagged_walks};
    assign walk_room       = walks_in_flight < 7'd4;
    assign walk_request    = walk_event || (state == S_LOAD_WALK) || (state == S_UPDATE_WALK);
    assign walk_valid      = walk_request && walk_room;
    assign walk_accept     = walk_ready && walk_room;
    assign walk_tag   = walk_event;
    assign walk_id    = (state == S_WALK_PARTNER) ? partner_id :
                        ((state == S_WALK_OWNER) || (state == S_STALE_WALK)) ? owner_id : target_id;
    assign walk_cell  = (state == S_WALK_OWNER)   ? new_owner_cell :
                        (state == S_WALK_PARTNER) ? new_partner_cell :
                        (state == S_STALE_WALK)   ? owner_cell : request_cell;
    assign walk_halo  = (state == S_WALK_OWNER)   ? new_owner_state[3] :
                        (state == S_WALK_PARTNER) ? new_partner_state[3] :
                        (state == S_STALE_WALK)   ? owner_state[3] :
                        (state == S_UPDATE_WALK)  ? 1'b1 : (req_op == OP_HALO_ARRIVE);

    // Outstanding walks by tag. A walk ends with its insert or an empty pulse.
    wire       walk_push;
    wire [1:0] untagged_done;
    wire [1:0] tagged_done;

    assign walk_push     = walk_valid && walk_ready;
    assign untagged_done = {1'b0, ins_done} + {1'b0, walker_empty && !walker_empty_tag} + {1'b0, min_empty && !min_empty_tag};
    assign tagged_done   = {1'b0, walker_empty && walker_empty_tag} + {1'b0, min_empty && min_empty_tag};

    // Count the ended walks first, with and without a new push, and let the
    // push, confirm and squash only select. They come late from the
    // sequencer, so the sums are kept apart from them.
    (* keep *) wire [5:0] untagged_base;
    (* keep *) wire [5:0] untagged_step;
    (* keep *) wire [5:0] tagged_base;
    (* keep *) wire [5:0] tagged_step;
    (* keep *) wire [5:0] merged_base;
    (* keep *) wire [5:0] merged_step;

    assign untagged_base = untagged_walks - {4'd0, untagged_done};
    assign untagged_step = untagged_base + 6'd1;
    assign tagged_base   = tagged_walks - {4'd0, tagged_done};
    assign tagged_step   = tagged_base + 6'd1;
    assign merged_base   = untagged_base + tagged_base;
    assign merged_step   = merged_base + 6'd1;

    wire push_untagged;
    wire push_tagged;

    assign push_untagged = walk_push && !walk_tag;
    assign push_tagged   = walk_push && walk_tag;

    always @(posedge clk) begin
        if (clear || bist_running) begin
            untagged_walks <= 6'd0;
            tagged_walks   <= 6'd0;
        end else if (spec_confirm) begin
            untagged_walks <= walk_push ? merged_step : merged_base;
            tagged_walks   <= 6'd0;
        end else if (spec_squash) begin
            untagged_walks <= push_untagged ? untagged_step : untagged_base;
            tagged_walks   <= 6'd0;
        end else begin
            untagged_walks <= push_untagged ? untagged_step : untagged_base;
            tagged_walks   <= push_tagged ? tagged_step : tagged_base;
        end
    end

    // Queue eviction check, in a cycle when the particle channel is free
    reg         evict_pending;
    reg         evict_reading;
    reg  [45:0] evict_held;

    wire sequencer_access;
    wire evict_read;

    assign evict_due  = evict_pending && !evict_reading;
    assign evict_read = evict_due && !sequencer_access;

    always @(posedge clk) begin
        if (clear) begin
            evict_pending <= 1'b0;
            evict_reading <= 1'b0;
            evict_held    <= 46'd0;
        end else begin
            evict_reading <= evict_read;
            if (evict_valid) begin
                evict_pending <= 1'b1;
                evict_held    <= evict_entry;
            end else if (evict_reading) begin
                evict_pending <= 1'b0;
            end
        end
    end

    // Particle channel
    wire request_write;
    wire commit_write;

    assign request_write = (state == S_PART_APPLY) && ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE) ||
                           (((req_op == OP_HALO_UPDATE) || (req_op == OP_REMOVE)) && request_target_live));
    assign commit_write  = ((state == S_WRITE_OWNER) && !write_refused) || (state == S_WRITE_PARTNER);

    assign sequencer_access = peek_take || (state == S_PEEK_PARTNER) || (state == S_REREAD_OWNER) ||
                              (state == S_REREAD_PARTNER) || (state == S_PART_READ) || request_write || commit_write;

    assign cp_valid = sequencer_access || evict_read;
    assign cp_write = request_write || commit_write;
    assign cp_id    = ((state == S_REREAD_OWNER) || (state == S_WRITE_OWNER))                                ? owner_id :
                      ((state == S_PEEK_PARTNER) || (state == S_REREAD_PARTNER) || (state == S_WRITE_PARTNER)) ? partner_id :
                      ((state == S_PART_READ) || request_write)                                              ? target_id :
                      ((state == S_IDLE) && !evict_due)                                                      ? head_entry[25:17] :
                                                                                                               evict_held[25:17];

    // Words written by a load, an update or a removal
    wire [127:0] request_state;
    wire [31:0]  request_time;

    // A removal only moves the counter on
    assign request_state = ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE)) ? {req_state[127:8], req_type, req_op == OP_HALO_ARRIVE, 1'b1, 2'b00} :
                           request_removal                                      ? {owner_state[127:3], 1'b0, owner_state[1:0]} :
                                                                                  {req_state[127:8], owner_state[7:0]};
    assign request_time  = ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE)) ? {req_time, 4'd1, owner_time[3:0] + 4'd1} :
                           request_removal                                      ? {owner_time[31:4], owner_time[3:0] + 4'd1} :
                                                                                  request_time_word;

    assign cp_wstate = (state == S_WRITE_OWNER) ? new_owner_state : ((state == S_WRITE_PARTNER) ? new_partner_state : request_state);
    assign cp_wtime  = (state == S_WRITE_OWNER) ? new_owner_time : ((state == S_WRITE_PARTNER) ? new_partner_time : request_time);

    // Cell channel
    assign cc_valid = (state == S_CELL_READ_OLD) || (state == S_CELL_WRITE_OLD) || (state == S_CELL_READ_NEW) || (state == S_CELL_WRITE_NEW);
    assign cc_write = (state == S_CELL_WRITE_OLD) || (state == S_CELL_WRITE_NEW);
    assign cc_cell  = {cell_address[6] ^ cell_address[3] ^ cell_address[0], cell_address[8:1]};
    assign cc_wdata = (state == S_CELL_WRITE_OLD) ? cell_cleared : cell_listed;

    // ID allocation
    assign alloc_req = (state == S_LOAD_ALLOC);
    assign free_req  = request_write && request_removal;
    assign free_id   = target_id;

    assign req_ready = (state == S_REQ_DONE);

    // Outbound messages
    assign msg_valid = (state == S_HEAD_TIME) || (state == S_LOAD_REPLY) || (state == S_READ_REPLY) ||
                       ((state == S_MSG_OWNER) && owner_sends) || ((state == S_MSG_PARTNER) && partner_sends);

    always @(*) begin
        msg_op       = MSG_HEAD_TIME;
        msg_id       = 9'd0;
        msg_time     = report_time;
        msg_type     = 4'd0;
        msg_tag      = 16'd0;
        msg_refused  = 1'b0;
        msg_counters = 8'd0;
        msg_state    = 128'd0;
        case (state)
            S_LOAD_REPLY: begin
                msg_op      = MSG_ID_ASSIGNED;
                msg_id      = target_id;
                msg_time    = 24'd0;
                msg_tag     = req_tag;
                msg_refused = refused;
            end
            S_READ_REPLY: begin
                msg_op       = MSG_STATE;
                msg_id       = target_id;
                msg_time     = owner_time[31:8];
                msg_type     = owner_state[7:4];
                msg_counters = owner_time[7:0];
                msg_state    = owner_state;
            end
            S_MSG_OWNER: begin
                msg_op       = owner_message;
                msg_id       = owner_id;
                msg_time     = event_time;
                msg_type     = new_owner_state[7:4];
                msg_counters = new_owner_time[7:0];
                msg_state    = new_owner_state;
            end
            S_MSG_PARTNER: begin
                msg_op       = partner_message;
                msg_id       = partner_id;
                msg_time     = event_time;
                msg_type     = new_partner_state[7:4];
                msg_counters = new_partner_time[7:0];
                msg_state    = new_partner_state;
            end
            default: begin
                msg_op = MSG_HEAD_TIME;
            end
        endcase
    end

    // Count the HEAD_TIMEs owed, one for each HORIZON
    wire head_time_sent;

    assign head_time_sent  = (state == S_HEAD_TIME) && msg_ready;
    assign head_time_armed = (head_time_owed != 4'd0);

    always @(posedge clk) begin
        if (clear)
            head_time_owed <= 4'd0;
        else if (horizon_taken && !head_time_sent)
            head_time_owed <= head_time_owed + 4'd1;
        else if (!horizon_taken && head_time_sent)
            head_time_owed <= head_time_owed - 4'd1;
    end

    // Hold further HORIZONs at the port near a full count. One taken in the
    // cycle before still arrives, so the limit leaves one step of room.
    assign horizon_room = (head_time_owed < 4'd14);

    // Take no head before the first HORIZON after a reset
    always @(posedge clk) begin
        if (clear)
            horizon_seen <= 1'b0;
        else if (horizon_taken)
            horizon_seen <= 1'b1;
    end

    assign stopped = ((state == S_HOLD) || (state == S_HEAD_TIME)) && horizon_stop;

    assign idle = (((state == S_IDLE) && !req_valid) || (state == S_HOLD)) &&
                  (untagged_walks == 6'd0) && (tagged_walks == 6'd0) && walker_idle && queue_idle && !evict_pending;

    // Current time
    always @(posedge clk) begin
        if (clear)
            now <= 24'd0;
        else if (commit_pop)
            now <= event_time;
    end

    // Keep the last four shared commits of the tick, and start again at a
    // commit of a later tick
    wire commit_shared;

    assign commit_shared = commit_pop && head_shared;

    always @(posedge clk) begin
        if (clear)
            tick_pair_valid <= 4'd0;
        else if (commit_pop && !event_at_now)
            tick_pair_valid <= {3'd0, commit_shared};
        else if (commit_shared)
            tick_pair_valid <= {tick_pair_valid[2:0], 1'b1};
    end

    integer slot;

    always @(posedge clk) begin
        if (commit_shared) begin
            for (slot = 3; slot > 0; slot = slot - 1) begin
                tick_pair_owner[slot] <= tick_pair_owner[slot-1];
                tick_pair_partner[slot] <= tick_pair_partner[slot-1];
            end
            tick_pair_owner[0] <= owner_id;
            tick_pair_partner[0] <= partner_id;
        end
    end

    // Sticky errors
    wire cell_overflow_set;
    wire store_full_set;
    wire alias_set;
    wire overflow_set;
    wire conflict_set;

    assign cell_overflow_set = (state == S_CELL_WRITE_NEW) && cell_full;
    assign store_full_set    = (state == S_LOAD_WAIT) && alloc_done && !alloc_ok;
    assign alias_set         = ((state == S_WRITE_OWNER) && !write_refused && owner_alias) || ((state == S_WRITE_PARTNER) && partner_alias) ||
                               (request_write && (req_op == OP_HALO_UPDATE) && !request_removal && request_alias);
    assign overflow_set      = (evict_reading && (cp_rtime[3:0] == evict_held[7:4])) || (evict_valid && evict_pending && !evict_reading);
    assign conflict_set      = (state == S_CONFLICT) && !squash_cause;

    always @(posedge clk) begin
        if (clear || clear_errors) begin
            error_flags <= 5'd0;
        end else begin
            if (overflow_set)
                error_flags[ERROR_QUEUE_OVERFLOW] <= 1'b1;
            if (cell_overflow_set)
                error_flags[ERROR_CELL_OVERFLOW] <= 1'b1;
            if (store_full_set)
                error_flags[ERROR_STORE_FULL] <= 1'b1;
            if (alias_set)
                error_flags[ERROR_COUNTER_ALIAS] <= 1'b1;
            if (conflict_set)
                error_flags[ERROR_TICK_CONFLICT] <= 1'b1;
        end
    end

    // Head of the conflict. Every error stops commits, so a conflict is set
    // only while no error is, and the first one stays until cleared.
    always @(posedge clk) begin
        if (clear || clear_errors) begin
            conflict_time    <= 24'd0;
            conflict_owner   <= 9'd0;
            conflict_partner <= 9'd0;
        end else if (conflict_set) begin
            conflict_time    <= event_time;
            conflict_owner   <= owner_id;
            conflict_partner <= partner_id;
        end
    end

    // Epoch count written
    wire [3:0] epoch_written;

    assign epoch_written = (state == S_WRITE_OWNER) ? owner_epoch :
                           (state == S_WRITE_PARTNER) ? partner_epoch :
                           ((req_op == OP_LOAD) || (req_op == OP_HALO_ARRIVE)) ? 4'd1 :
                           request_removal ? owner_time[7:4] : request_epoch;

    // Counters, saturating, while run is 1
    wire drop_count;
    wire cycle_count;

    assign drop_count  = drop_pop;
    assign cycle_count = run && !stopped && !any_error;

    // Span of the open peek, from the head read to the pop, and its wait at
    // the decision point. A cycle in the confirmation wait after its first
    // is counted as waiting, so the first stands for the decision. The count
    // of such cycles equals the count of held ones, because the wait of a
    // peek that is popped ends with its confirming cycle.
    reg       confirm_waited;
    reg [9:0] span_count;
    reg [9:0] wait_count;

    wire peek_step;
    wire wait_step;

    assign peek_step = (state == S_PEEK_WAIT) || (state == S_PEEK_CHECK) || peek_open ||
                       (state == S_WRITE_OWNER) || (state == S_WRITE_PARTNER);
    assign wait_step = (state == S_CONFIRM_WAIT) && confirm_waited;

    always @(posedge clk) begin
        if (clear || bist_running) begin
            confirm_waited <= 1'b0;
            span_count     <= 10'd0;
            wait_count     <= 10'd0;
        end else begin
            confirm_waited <= (state == S_CONFIRM_WAIT);

            // Start with the head read and the partner read
            if (state == S_PEEK_PARTNER) begin
                span_count <= 10'd2;
                wait_count <= 10'd0;
            end else if (wait_step) begin
                if (wait_count != 10'h3ff)
                    wait_count <= wait_count + 10'd1;
            end else if (peek_step) begin
                if (span_count != 10'h3ff)
                    span_count <= span_count + 10'd1;
            end
        end
    end

    // Register the counted events, which come late from the sequencer, so
    // that each counter shows an event one cycle after it
    reg event_counted;
    reg cycle_counted;
    reg walk_counted;
    reg walk_tagged;
    reg walks_confirmed;
    reg walks_decided;
    reg squash_counted;
    reg drop_counted;

    always @(posedge clk) begin
        if (clear) begin
            event_counted  <= 1'b0;
            cycle_counted  <= 1'b0;
            walk_counted   <= 1'b0;
            walk_tagged    <= 1'b0;
            walks_confirmed <= 1'b0;
            walks_decided  <= 1'b0;
            squash_counted <= 1'b0;
            drop_counted   <= 1'b0;
        end else if (clear_counters) begin
            // A ring write takes effect between two cycles, so the cycle
            // in which a counter clear executes is the first of the new count
            event_counted  <= 1'b0;
            cycle_counted  <= cycle_count;
            walk_counted   <= 1'b0;
            walk_tagged    <= 1'b0;
            walks_confirmed <= 1'b0;
            walks_decided  <= 1'b0;
            squash_counted <= 1'b0;
            drop_counted   <= 1'b0;
        end else begin
            event_counted  <= run && commit_pop;
            cycle_counted  <= cycle_count;
            walk_counted   <= run && push_untagged;
            walk_tagged    <= run && push_tagged;
            walks_confirmed <= run && spec_confirm;
            walks_decided  <= spec_confirm || spec_squash;
            squash_counted <= run && spec_squash;
            drop_counted   <= run && drop_count;
        end
    end

    // Hold tagged walks until their peek is decided, at most two
    reg  [1:0] walks_pending;
    wire [1:0] walks_added;

    always @(posedge clk) begin
        if (clear || clear_counters || walks_decided)
            walks_pending <= 2'd0;
        else if (walk_tagged)
            walks_pending <= walks_pending + 2'd1;
    end

    assign walks_added = walks_confirmed ? walks_pending : 2'd0;

    // Increment the counters in 4-bit groups. The all-ones flag of each group
    // is kept, so that the carry into a group is a short AND of flags and not
    // a 32-stage ripple chain. The carry out of the top group marks a
    // saturated count.
    (* keep *) wire [7:0] events_group_full;
    (* keep *) wire [7:0] cycles_group_full;
    (* keep *) wire [7:2] walks_group_full;
    (* keep *) wire [3:0] squashes_group_full;
    (* keep *) wire [3:0] stale_drops_group_full;

    generate
        for (g = 0; g < 8; g = g + 1) begin : counter_group
            assign events_group_full[g] = &count_events[4*g+3:4*g];
            assign cycles_group_full[g] = &count_cycles[4*g+3:4*g];
        end
        for (g = 2; g < 8; g = g + 1) begin : walks_counter_group
            assign walks_group_full[g] = &count_walks[4*g+3:4*g];
        end
        for (g = 0; g < 4; g = g + 1) begin : short_counter_group
            assign squashes_group_full[g]    = &count_squashes[4*g+3:4*g];
            assign stale_drops_group_full[g] = &count_stale_drops[4*g+3:4*g];
        end
    endgenerate

    reg [32:0] events_plus;
    reg [32:0] cycles_plus;
    reg [32:0] walks_plus;
    reg [16:0] squashes_plus;
    reg [16:0] stale_drops_plus;
    reg        events_carry;
    reg        cycles_carry;
    reg        walks_carry;
    reg        squashes_carry;
    reg        stale_drops_carry;

    always @* begin
        events_carry = 1'b1;
        cycles_carry = 1'b1;
        for (group = 0; group < 8; group = group + 1) begin
            events_plus[4*group +: 4] = count_events[4*group +: 4] + {3'd0, events_carry};
            cycles_plus[4*group +: 4] = count_cycles[4*group +: 4] + {3'd0, cycles_carry};
            events_carry = events_carry & events_group_full[group];
            cycles_carry = cycles_carry & cycles_group_full[group];
        end
        events_plus[32] = events_carry;
        cycles_plus[32] = cycles_carry;

        // Add the walks to the low byte and carry into the groups above it
        walks_plus[8:0] = {1'b0, count_walks[7:0]} + {7'd0, walks_added} + {8'd0, walk_counted};
        walks_carry = walks_plus[8];
        for (group = 2; group < 8; group = group + 1) begin
            walks_plus[4*group +: 4] = count_walks[4*group +: 4] + {3'd0, walks_carry};
            walks_carry = walks_carry & walks_group_full[group];
        end
        walks_plus[32] = walks_carry;

        squashes_carry = 1'b1;
        stale_drops_carry = 1'b1;
        for (group = 0; group < 4; group = group + 1) begin
            squashes_plus[4*group +: 4]    = count_squashes[4*group +: 4] + {3'd0, squashes_carry};
            stale_drops_plus[4*group +: 4] = count_stale_drops[4*group +: 4] + {3'd0, stale_drops_carry};
            squashes_carry    = squashes_carry & squashes_group_full[group];
            stale_drops_carry = stale_drops_carry & stale_drops_group_full[group];
        end
        squashes_plus[16]    = squashes_carry;
        stale_drops_plus[16] = stale_drops_carry;
    end

    always @(posedge clk) begin
        if (clear || clear_counters) begin
            count_events       <= 32'd0;
            count_cycles       <= 32'd0;
            count_walks        <= 32'd0;
            count_squashes     <= 16'd0;
            count_stale_drops  <= 16'd0;
            max_commit_latency <= 8'd0;
            max_commit_span    <= 10'd0;
            max_decision_wait  <= 10'd0;
            max_epoch_count    <= 4'd0;
        end else begin
            if (event_counted && !events_plus[32])
                count_events <= events_plus[31:0];
            if (cycle_counted && !cycles_plus[32])
                count_cycles <= cycles_plus[31:0];
            if (walk_counted || walks_confirmed)
                count_walks <= walks_plus[32] ? 32'hffff_ffff : walks_plus[31:0];
            if (squash_counted && !squashes_plus[16])
                count_squashes <= squashes_plus[15:0];
            if (drop_counted && !stale_drops_plus[16])
                count_stale_drops <= stale_drops_plus[15:0];

            // The pop shares its cycle with the last state write, one cycle of latency
            if (run && commit_pop && (max_commit_latency == 8'd0))
                max_commit_latency <= 8'd1;
            // Compare in the cycle after the pop, in which both counts have stopped
            if (event_counted && (span_count > max_commit_span))
                max_commit_span <= span_count;
            if (event_counted && (wait_count > max_decision_wait))
                max_decision_wait <= wait_count;
            if (run && (commit_write || request_write) && (epoch_written > max_epoch_count))
                max_epoch_count <= epoch_written;
        end
    end

endmodule
