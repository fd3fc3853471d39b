// Event queue

module event_queue #(
    parameter QUEUE_NODES = 16
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    soft_clear,
    input  wire                    test_enable,

    input  wire                    ins_valid,
    output wire                    ins_ready,
    input  wire [45:0]             ins_entry,
    output reg                     ins_done,

    output wire                    head_valid,
    output wire [45:0]             head_entry,
    input  wire                    pop,
    output wire                    idle,

    output reg                     evict_valid,
    output reg  [45:0]             evict_entry,

    output reg  [9:0]              count,
    output reg  [9:0]              peak,
    input  wire                    clear_peak,
    input  wire                    run,

    input  wire                    bist_select,
    input  wire                    bist_ce,
    input  wire                    bist_we,
    input  wire [7:0]              bist_addr,
    input  wire                    bist_data,
    input  wire                    bist_compare,
    input  wire                    bist_expect,
    input  wire                    bist_clear,
    output wire [QUEUE_NODES-1:0]  bist_fail
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_POP      = 3'd1;
    localparam STATE_POP_LOAD = 3'd2;
    localparam STATE_DECIDE   = 3'd3;
    localparam STATE_INSERT   = 3'd4;

    wire clear;

    assign clear = reset | soft_clear;

    reg [2:0]  state;
    reg        pending;
    reg [45:0] entry;

    // Node outputs
    wire [QUEUE_NODES-1:0] candidate_next;
    wire [QUEUE_NODES-1:0] candidate;
    wire [QUEUE_NODES-1:0] full;
    wire [QUEUE_NODES-1:0] occupied;
    wire [QUEUE_NODES-1:0] ripple_end;
    wire [45:0]            node_head [0:QUEUE_NODES-1];
    wire [45:0]            node_tail [0:QUEUE_NODES-1];

    // Handshakes
    wire accept;
    wire pop_accept;

    assign idle       = (state == STATE_IDLE);
    assign ins_ready  = idle & ~clear;
    assign head_valid = idle & occupied[0] & ~clear;
    assign head_entry = node_head[0];
    assign accept     = ins_valid & ins_ready;
    assign pop_accept = pop & head_valid;

    // Find the target node and the full nodes behind it. Each group of four
    // nodes also registers whether any of its nodes is a candidate, so that
    // the OR over the nodes ahead takes at most three group flags and three
    // node flags in the decide step.
    localparam GROUPS = (QUEUE_NODES + 3) / 4;

    wire [4*GROUPS-1:0] candidate_padded;
    reg  [GROUPS-1:0]   group_candidate;

    assign candidate_padded = {{(4*GROUPS-QUEUE_NODES){1'b0}}, candidate_next};

    genvar g;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : candidate_group
            always @(posedge clk) begin
                group_candidate[g] <= |candidate_padded[4*g+3:4*g];
            end
        end
    endgenerate

    reg [QUEUE_NODES-1:0] ahead;
    reg [QUEUE_NODES-1:0] target;
    reg [QUEUE_NODES-1:0] receive;

    integer i;
    integer j;

    always @* begin
        for (j = 0; j < QUEUE_NODES; j = j + 1) begin
            ahead[j] = 1'b0;
            for (i = 0; i < j / 4; i = i + 1)
                ahead[j] = ahead[j] | group_candidate[i];
            for (i = 4 * (j / 4); i < j; i = i + 1)
                ahead[j] = ahead[j] | candidate[i];
        end
        target = candidate & ~ahead;
        receive[0] = 1'b0;
        for (j = 1; j < QUEUE_NODES; j = j + 1)
            receive[j] = ahead[j] & full[j-1];
    end

    wire queue_full;
    wire no_target;
    wire decide;

    assign queue_full = full[QUEUE_NODES-1];
    assign no_target  = ~|group_candidate;
    assign decide     = (state == STATE_DECIDE);

    // Sequence
    always @(posedge clk) begin
        if (clear) begin
            state <= STATE_IDLE;
            pending <= 1'b0;
            ins_done <= 1'b0;
        end else begin
            ins_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (pop_accept) begin
                        state <= STATE_POP;
                        pending <= accept;
                    end else if (accept) begin
                        state <= STATE_DECIDE;
                    end
                end
                STATE_POP: begin
                    state <= STATE_POP_LOAD;
                end
                STATE_POP_LOAD: begin
                    pending <= 1'b0;
                    if (pending)
                        state <= STATE_DECIDE;
                    else
                        state <= STATE_IDLE;
                end
                STATE_DECIDE: begin
                    if (no_target) begin
                        state <= STATE_IDLE;
                        ins_done <= 1'b1;
                    end else begin
                        state <= STATE_INSERT;
                    end
                end
                STATE_INSERT: begin
                    if (|ripple_end) begin
                        state <= STATE_IDLE;
                        ins_done <= 1'b1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (accept)
            entry <= ins_entry;
    end

    // Registered copies of the decide, pop and pop load steps, one for each
    // group of four nodes, so that the steps reach the far nodes from a
    // local flop. Each copy's register is kept, because synthesis would
    // merge the copies.
    wire decide_next;
    wire pop_next;

    assign decide_next = (idle & accept & ~pop_accept) | ((state == STATE_POP_LOAD) & pending);
    assign pop_next    = pop_accept;

    reg [GROUPS-1:0] decide_copy;
    reg [GROUPS-1:0] pop_copy;
    reg [GROUPS-1:0] pop_load_copy;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : step_copy
            (* keep *)
            always @(posedge clk) begin
                if (clear) begin
                    decide_copy[g] <= 1'b0;
                    pop_copy[g] <= 1'b0;
                    pop_load_copy[g] <= 1'b0;
                end else begin
                    decide_copy[g] <= decide_next;
                    pop_copy[g] <= pop_next;
                    pop_load_copy[g] <= pop_copy[g];
                end
            end
        end
    endgenerate

    // Compare the new entry with every tail in the cycle before the decide
    // step, which is either the accepting idle cycle or the pop load of a
    // pending insert. The compare is not used in any other cycle, so the
    // port is taken unless the group's own copy marks the pop load.
    wire [19:0] probe_time [0:GROUPS-1];

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : probe_group
            assign probe_time[g] = pop_load_copy[g] ? entry[45:26] : ins_entry[45:26];
        end
    endgenerate

    // Entry count and its peak. The pop and the insert are registered before
    // they step the count, because the pop arrives late from the commit unit,
    // so the count follows one cycle behind. The queue is not empty exactly
    // when node 0 holds an entry, so head_valid does not wait for the count.
    reg count_pop;
    reg count_insert;

    always @(posedge clk) begin
        if (clear) begin
            count_pop <= 1'b0;
            count_insert <= 1'b0;
        end else begin
            count_pop <= pop_accept;
            count_insert <= decide & ~queue_full;
        end
    end

    always @(posedge clk) begin
        if (clear)
            count <= 10'd0;
        else if (count_pop)
            count <= count - 10'd1;
        else if (count_insert)
            count <= count + 10'd1;
    end

    always @(posedge clk) begin
        if (clear | clear_peak)
            peak <= 10'd0;
        else if (run & (count > peak))
            peak <= count;
    end

    // Report the entry that leaves the last node
    always @(posedge clk) begin
        if (clear)
            evict_valid <= 1'b0;
        else
            evict_valid <= decide & queue_full;
    end

    always @(posedge clk) begin
        if (decide)
            evict_entry <= no_target ? entry : node_tail[QUEUE_NODES-1];
    end

    // Node chain
    genvar k;

    generate
        for (k = 0; k < QUEUE_NODES; k = k + 1) begin : node
            wire [45:0] front_entry;
            wire        next_occupied;
            wire [45:0] next_head;

            if (k == 0) begin : first
                assign front_entry = 46'd0;
            end else begin : chained
                assign front_entry = node_tail[k-1];
            end

            if (k == QUEUE_NODES - 1) begin : last
                assign next_occupied = 1'b0;
                assign next_head = node_head[k];
            end else begin : inner
                assign next_occupied = occupied[k+1];
                assign next_head = node_head[k+1];
            end

            queue_node u_node (
                .clk            (clk),
                .reset          (reset),
                .soft_clear     (soft_clear),
                .test_enable    (test_enable),
                .probe_time     (probe_time[k/4]),
                .decide         (decide_copy[k/4]),
                .target         (target[k]),
                .receive        (receive[k]),
                .new_entry      (entry),
                .front_entry    (front_entry),
                .pop_start      (pop_copy[k/4]),
                .next_occupied  (next_occupied),
                .next_head      (next_head),
                .candidate_next (candidate_next[k]),
                .candidate      (candidate[k]),
                .full           (full[k]),
                .occupied       (occupied[k]),
                .ripple_end     (ripple_end[k]),
                .head_entry     (node_head[k]),
                .tail_entry     (node_tail[k]),
                .bist_select    (bist_select),
                .bist_ce        (bist_ce),
                .bist_we        (bist_we),
                .bist_addr      (bist_addr),
                .bist_data      (bist_data),
                .bist_compare   (bist_compare),
                .bist_expect    (bist_expect),
                .bist_clear     (bist_clear),
                .bist_fail      (bist_fail[k])
            );
        end
    endgenerate

endmodule
