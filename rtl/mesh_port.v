// Mesh router port

module mesh_port (
    input  wire         clk,
    input  wire         reset,
    input  wire         soft_clear,
    input  wire         block,

    input  wire         mesh_in_valid,
    output wire         mesh_in_ready,
    input  wire [127:0] mesh_in_data,
    output wire         mesh_out_valid,
    input  wire         mesh_out_ready,
    output wire [127:0] mesh_out_data,

    output reg          req_valid,
    input  wire         req_ready,
    output reg  [3:0]   req_op,
    output reg  [8:0]   req_id,
    output reg  [23:0]  req_time,
    output reg  [3:0]   req_type,
    output reg  [15:0]  req_tag,
    output reg  [127:0] req_state,
    output reg  [23:0]  horizon,
    output reg          horizon_taken,
    input  wire         horizon_room,

    input  wire         msg_valid,
    output wire         msg_ready,
    input  wire [3:0]   msg_op,
    input  wire [8:0]   msg_id,
    input  wire [23:0]  msg_time,
    input  wire [3:0]   msg_type,
    input  wire [15:0]  msg_tag,
    input  wire         msg_refused,
    input  wire [7:0]   msg_counters,
    input  wire [127:0] msg_state
);

    // Inbound operations
    localparam [3:0] OP_LOAD        = 4'd1;
    localparam [3:0] OP_HALO_ARRIVE = 4'd2;
    localparam [3:0] OP_HALO_UPDATE = 4'd3;
    localparam [3:0] OP_REMOVE      = 4'd4;
    localparam [3:0] OP_HORIZON     = 4'd5;
    localparam [3:0] OP_READ        = 4'd6;

    // Outbound operations with a payload flit
    localparam [3:0] OP_HALO_EXPORT = 4'd2;
    localparam [3:0] OP_MIGRATE     = 4'd3;
    localparam [3:0] OP_STATE       = 4'd4;

    wire clear;

    assign clear = reset | soft_clear;

    // Inbound flit buffer
    reg          in_ready_q;
    wire         in_push;
    wire         in_pop;
    wire [127:0] in_head;
    wire         in_empty;
    wire [1:0]   in_count_next;

    assign in_push       = mesh_in_valid & in_ready_q;
    assign mesh_in_ready = in_ready_q;

    mesh_fifo #(
        .WIDTH (128)
    ) u_in_fifo (
        .clk        (clk),
        .reset      (clear),
        .push       (in_push),
        .push_data  (mesh_in_data),
        .pop        (in_pop),
        .head       (in_head),
        .empty      (in_empty),
        .count_next (in_count_next)
    );

    // Offer a slot for the next cycle only when one will be free after this edge
    always @(posedge clk) begin
        if (clear) begin
            in_ready_q <= 1'b0;
        end else begin
            in_ready_q <= ~block & (in_count_next != 2'd2);
        end
    end

    // Decode the buffered flit
    wire [3:0]  head_op;
    wire [8:0]  head_id;
    wire [23:0] head_time;
    wire [3:0]  head_type;
    wire [15:0] head_tag;
    wire        head_two_flits;
    wire        head_one_flit_request;

    assign head_op   = in_head[127:124];
    assign head_id   = in_head[123:115];
    assign head_time = in_head[114:91];
    assign head_type = in_head[90:87];
    assign head_tag  = in_head[86:71];

    assign head_two_flits        = (head_op == OP_LOAD) | (head_op == OP_HALO_ARRIVE) | (head_op == OP_HALO_UPDATE);
    assign head_one_flit_request = (head_op == OP_REMOVE) | (head_op == OP_READ);

    // Header waiting for its payload
    reg        pending_valid;
    reg [3:0]  pending_op;
    reg [8:0]  pending_id;
    reg [23:0] pending_time;
    reg [3:0]  pending_type;
    reg [15:0] pending_tag;

    wire slot_free;
    wire take_payload;
    wire take_header;
    wire take_request;
    wire take_horizon;
    wire drop_flit;

    assign slot_free = ~req_valid | req_ready;

    assign take_payload = ~in_empty & pending_valid & slot_free;
    assign take_header  = ~in_empty & ~pending_valid & head_two_flits;
    assign take_request = ~in_empty & ~pending_valid & head_one_flit_request & slot_free;
    assign take_horizon = ~in_empty & ~pending_valid & (head_op == OP_HORIZON) & horizon_room;
    assign drop_flit    = ~in_empty & ~pending_valid & ~head_two_flits & ~head_one_flit_request & (head_op != OP_HORIZON);

    assign in_pop = take_payload | take_header | take_request | take_horizon | drop_flit;

    always @(posedge clk) begin
        if (clear) begin
            pending_valid <= 1'b0;
        end else if (take_header) begin
            pending_valid <= 1'b1;
        end else if (take_payload) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            pending_op   <= head_op;
            pending_id   <= head_id;
            pending_time <= head_time;
            pending_type <= head_type;
            pending_tag  <= head_tag;
        end
    end

    // Horizon register, updated even while a request waits. The flag marks
    // every HORIZON taken, also one that repeats the last time, because each
    // one is answered by a HEAD_TIME.
    always @(posedge clk) begin
        if (clear) begin
            horizon       <= 24'd0;
            horizon_taken <= 1'b0;
        end else begin
            horizon_taken <= take_horizon;
            if (take_horizon)
                horizon <= head_time;
        end
    end

    // Request register
    always @(posedge clk) begin
        if (clear) begin
            req_valid <= 1'b0;
        end else if (take_payload | take_request) begin
            req_valid <= 1'b1;
        end else if (req_ready) begin
            req_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_payload) begin
            req_op    <= pending_op;
            req_id    <= pending_id;
            req_time  <= pending_time;
            req_type  <= pending_type;
            req_tag   <= pending_tag;
            req_state <= in_head;
        end else if (take_request) begin
            req_op    <= head_op;
            req_id    <= head_id;
            req_time  <= head_time;
            req_type  <= head_type;
            req_tag   <= head_tag;
            req_state <= 128'd0;
        end
    end

    // Outbound message FIFO
    wire [193:0] msg_word;
    wire [193:0] out_head;
    wire         out_empty;
    wire         out_pop;
    wire [1:0]   out_count_next;

    reg          msg_ready_q;
    wire         msg_push;

    assign msg_push  = msg_valid & msg_ready_q;
    assign msg_word  = {msg_op, msg_id, msg_time, msg_type, msg_tag, msg_refused, msg_counters, msg_state};
    assign msg_ready = msg_ready_q;

    mesh_fifo #(
        .WIDTH (194)
    ) u_out_fifo (
        .clk        (clk),
        .reset      (clear),
        .push       (msg_push),
        .push_data  (msg_word),
        .pop        (out_pop),
        .head       (out_head),
        .empty      (out_empty),
        .count_next (out_count_next)
    );

    always @(posedge clk) begin
        if (clear) begin
            msg_ready_q <= 1'b0;
        end else begin
            msg_ready_q <= (out_count_next != 2'd2);
        end
    end

    // Split the head message into flits
    wire [3:0]   out_op;
    wire [127:0] out_header;
    wire [127:0] out_payload;
    wire         out_has_payload;

    assign out_op          = out_head[193:190];
    assign out_header      = {out_head[193:128], 62'd0};
    assign out_payload     = out_head[127:0];
    assign out_has_payload = (out_op == OP_HALO_EXPORT) | (out_op == OP_MIGRATE) | (out_op == OP_STATE);

    // Output flit register
    reg          out_valid_q;
    reg [127:0]  out_data_q;
    reg          payload_next;
    wire         out_load;

    assign out_load = ~out_empty & (~out_valid_q | mesh_out_ready);
    assign out_pop  = out_load & (payload_next | ~out_has_payload);

    always @(posedge clk) begin
        if (clear) begin
            out_valid_q  <= 1'b0;
            payload_next <= 1'b0;
        end else begin
            if (out_load)
                out_valid_q <= 1'b1;
            else if (mesh_out_ready)
                out_valid_q <= 1'b0;
            if (out_load)
                payload_next <= ~payload_next & out_has_payload;
        end
    end

    always @(posedge clk) begin
        if (out_load)
            out_data_q <= payload_next ? out_payload : out_header;
    end

    assign mesh_out_valid = out_valid_q;
    assign mesh_out_data  = out_data_q;

endmodule
