// Configuration ring

module config_ring #(
    parameter MACROS = 22
) (
    input  wire              ring_clk,
    input  wire              ring_reset,
    input  wire              clk,
    input  wire              core_reset,

    input  wire              ring_in_valid,
    input  wire [31:0]       ring_in_data,
    output wire              ring_out_valid,
    output wire [31:0]       ring_out_data,

    output wire              run,
    output wire [4:0]        window_log2,
    output wire [77:0]       core2_table,
    output wire [77:0]       well2_table,
    output wire [71:0]       depth_table,
    output wire              clear_errors,
    output wire              clear_counters,
    output wire              bist_start,

    input  wire [15:0]       status_word,
    input  wire [4:0]        error_flags,
    input  wire [23:0]       conflict_time,
    input  wire [8:0]        conflict_owner,
    input  wire [8:0]        conflict_partner,
    input  wire [MACROS-1:0] bist_fail,
    input  wire [31:0]       count_events,
    input  wire [31:0]       count_pairs,
    input  wire [31:0]       count_cycles,
    input  wire [31:0]       count_walks,
    input  wire [15:0]       count_squashes,
    input  wire [15:0]       count_stale_drops,
    input  wire [7:0]        max_commit_latency,
    input  wire [9:0]        max_commit_span,
    input  wire [9:0]        max_decision_wait,
    input  wire [9:0]        queue_peak,
    input  wire [9:0]        particle_count,
    input  wire [3:0]        max_epoch_count,
    input  wire [23:0]       now
);

    // Ring commands and registers
    localparam [1:0] COMMAND_WRITE    = 2'd1;
    localparam [1:0] COMMAND_READ     = 2'd2;
    localparam [1:0] COMMAND_RESPONSE = 2'd3;

    localparam [7:0] RING_STATUS = 8'h00;
    localparam [7:0] CORE_READ   = 8'h01;
    localparam [7:0] CORE_RDATA  = 8'h02;
    localparam [7:0] CORE_WADDR  = 8'h03;
    localparam [7:0] CORE_WDATA  = 8'h04;

    // Input stage
    reg        in_valid_q;
    reg [31:0] in_data_q;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            in_valid_q <= 1'b0;
            in_data_q  <= 32'd0;
        end else begin
            in_valid_q <= ring_in_valid;
            in_data_q  <= ring_in_data;
        end
    end

    // Decode the word
    wire [1:0]  command;
    wire [5:0]  hops;
    wire [7:0]  ring_address;
    wire [15:0] ring_data;
    wire        is_access;
    wire        for_here;
    wire        ring_write;
    wire        ring_read;

    assign command      = in_data_q[31:30];
    assign hops         = in_data_q[29:24];
    assign ring_address = in_data_q[23:16];
    assign ring_data    = in_data_q[15:0];

    assign is_access  = in_valid_q & ((command == COMMAND_WRITE) | (command == COMMAND_READ));
    assign for_here   = is_access & (hops == 6'd0);
    assign ring_write = for_here & (command == COMMAND_WRITE);
    assign ring_read  = for_here & (command == COMMAND_READ);

    // See the core reset and the acknowledge
    wire core_in_reset;
    wire acknowledge_synced;
    wire acknowledge_toggle;

    sync_bit u_core_reset_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (core_reset),
        .q     (core_in_reset)
    );

    sync_bit u_acknowledge_sync (
        .clk   (ring_clk),
        .reset (ring_reset),
        .d     (acknowledge_toggle),
        .q     (acknowledge_synced)
    );

    // Start a core access, or drop it and flag the overrun
    reg         busy;
    reg         request_toggle;
    reg         request_write;
    reg [7:0]   request_address;
    reg [15:0]  request_data;
    reg [7:0]   core_waddr;
    reg [15:0]  core_rdata;
    reg         rdata_valid;
    reg         overrun;
    wire [15:0] read_data;
    wire        start_read;
    wire        start_write;
    wire        start;
    wire        refused;
    wire        finish;

    assign start_read  = ring_write & (ring_address == CORE_READ);
    assign start_write = ring_write & (ring_address == CORE_WDATA);

    // Hold a request until the core's reset state has crossed. The reset
    // view reads 0 for two cycles after a ring reset, whatever the core's
    // state, so RING_STATUS shows the core as in reset until then.
    reg  [1:0] view_age;
    reg        deferred;
    wire       view_known;
    wire       defer;
    wire       release_deferred;

    assign view_known       = view_age[1];
    assign refused          = busy | deferred | (view_known & core_in_reset);
    assign defer            = (start_read | start_write) & ~refused & ~view_known;
    assign release_deferred = deferred & view_known;
    assign start            = ((start_read | start_write) & ~refused & view_known) | (release_deferred & ~core_in_reset);

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            view_age <= 2'b00;
            deferred <= 1'b0;
        end else begin
            view_age <= {view_age[0], 1'b1};
            if (defer)
                deferred <= 1'b1;
            else if (release_deferred)
                deferred <= 1'b0;
        end
    end

    assign finish      = busy & (acknowledge_synced == request_toggle) & ~core_in_reset;

    always @(posedge ring_clk) begin
        if (ring_reset | core_in_reset) begin
            busy           <= 1'b0;
            request_toggle <= 1'b0;
        end else if (start) begin
            busy           <= 1'b1;
            request_toggle <= ~request_toggle;
        end else if (finish) begin
            busy <= 1'b0;
        end
    end

    // Withdraw a read that finished as the core reset arrived. The core reset
    // can show up one cycle after the acknowledge that it caused.
    reg read_finished;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            read_finished <= 1'b0;
        end else begin
            read_finished <= finish & ~request_write;
        end
    end

    // Request fields are held while the toggle is unanswered
    always @(posedge ring_clk) begin
        if ((start & ~deferred) | defer) begin
            request_write   <= start_write;
            request_address <= start_write ? core_waddr : ring_data[7:0];
            request_data    <= ring_data;
        end
    end

    // Ring registers
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            core_waddr  <= 8'd0;
            core_rdata  <= 16'd0;
            rdata_valid <= 1'b0;
            overrun     <= 1'b0;
        end else begin
            if (ring_write && ring_address == CORE_WADDR)
                core_waddr <= ring_data[7:0];

            if (start_read)
                rdata_valid <= 1'b0;
            if (finish && !request_write) begin
                core_rdata  <= read_data;
                rdata_valid <= 1'b1;
            end
            if (read_finished && core_in_reset)
                rdata_valid <= 1'b0;

            if (((start_read | start_write) & refused) | (release_deferred & core_in_reset))
                overrun <= 1'b1;
            else if (ring_read && ring_address == RING_STATUS)
                overrun <= 1'b0;
        end
    end

    // Form the outgoing word
    reg  [15:0] register_word;
    reg  [31:0] out_word;

    always @(*) begin
        case (ring_address)
            RING_STATUS: register_word = {12'd0, core_in_reset | ~view_known, overrun, rdata_valid, busy | deferred};
            CORE_RDATA:  register_word = core_rdata;
            CORE_WADDR:  register_word = {8'd0, core_waddr};
            default:     register_word = 16'd0;
        endcase
    end

    always @(*) begin
        if (ring_read)
            out_word = {COMMAND_RESPONSE, 6'd0, ring_address, register_word};
        else if (ring_write)
            out_word = {COMMAND_RESPONSE, 6'd0, ring_address, ring_data};
        else if (is_access)
            out_word = {command, hops - 6'd1, ring_address, ring_data};
        else
            out_word = in_data_q;
    end

    // Output stage, placed near the east edge
    reg        ring_out_valid_q;
    reg [31:0] ring_out_data_q;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid_q <= 1'b0;
            ring_out_data_q  <= 32'd0;
        end else begin
            ring_out_valid_q <= in_valid_q;
            ring_out_data_q  <= out_word;
        end
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_data  = ring_out_data_q;

    // Core side
    ring_core_registers #(
        .MACROS (MACROS)
    ) u_core_registers (
        .clk                (clk),
        .reset              (core_reset),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .ring_reset         (ring_reset),
        .acknowledge_toggle (acknowledge_toggle),
        .read_data          (read_data),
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
        .bist_fail          (bist_fail),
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

endmodule
