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
    wire [QUEUE_NODES-1:0] tail_later;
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
    assign head_valid = idle & (count != 10'd0) & ~clear;
    assign head_entry = node_head[0];
    assign accept     = ins_valid & ins_ready;
    assign pop_accept = pop & head_valid;

    // Compare the new entry with every tail, from the port when idle
    wire [19:0] probe_time;

    assign probe_time = idle ? ins_entry[45:26] : entry[45:26];

    // Find the target node and the full nodes behind it
    reg [QUEUE_NODES-1:0] candidate;
    reg [QUEUE_NODES-1:0] ahead;
    reg [QUEUE_NODES-1:0] target;
    reg [QUEUE_NODES-1:0] receive;

    integer j;

    always @* begin
        candidate = tail_later | ~full;
        ahead[0] = 1'b0;
        for (j = 1; j < QUEUE_NODES; j = j + 1)
            ahead[j] = |(candidate & ({QUEUE_NODES{1'b1}} >> (QUEUE_NODES - j)));
        target = candidate & ~ahead;
        receive[0] = 1'b0;
        for (j = 1; j < QUEUE_NODES; j = j + 1)
            receive[j] = ahead[j] & full[j-1];
    end

    wire queue_full;
    wire no_target;
    wire decide;
    wire pop_start;

    assign queue_full = full[QUEUE_NODES-1];
    assign no_target  = ~|candidate;
    assign decide     = (state == STATE_DECIDE);
    assign pop_start  = (state == STATE_POP);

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

    // Entry count and its peak
    always @(posedge clk) begin
        if (clear)
            count <= 10'd0;
        else if (pop_accept)
            count <= count - 10'd1;
        else if (decide & ~queue_full)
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
                .clk           (clk),
                .reset         (reset),
                .soft_clear    (soft_clear),
                .test_enable   (test_enable),
                .probe_time    (probe_time),
                .decide        (decide),
                .target        (target[k]),
                .receive       (receive[k]),
                .new_entry     (entry),
                .front_entry   (front_entry),
                .pop_start     (pop_start),
                .next_occupied (next_occupied),
                .next_head     (next_head),
                .tail_later    (tail_later[k]),
                .full          (full[k]),
                .occupied      (occupied[k]),
                .ripple_end    (ripple_end[k]),
                .head_entry    (node_head[k]),
                .tail_entry    (node_tail[k]),
                .bist_select   (bist_select),
                .bist_ce       (bist_ce),
                .bist_we       (bist_we),
                .bist_addr     (bist_addr),
                .bist_data     (bist_data),
                .bist_compare  (bist_compare),
                .bist_expect   (bist_expect),
                .bist_clear    (bist_clear),
                .bist_fail     (bist_fail[k])
            );
        end
    endgenerate

endmodule
