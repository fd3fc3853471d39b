// Core register file behind the ring

module ring_core_registers #(
    parameter MACROS = 22
) (
    input  wire              clk,
    input  wire              reset,

    // Crossing from the ring side
    input  wire              request_toggle,
    input  wire              request_write,
    input  wire [7:0]        request_address,
    input  wire [15:0]       request_data,
    input  wire              ring_reset,
    output reg               acknowledge_toggle,
    output reg  [15:0]       read_data,

    // Configuration
    output reg               run,
    output reg  [4:0]        window_log2,
    output reg  [77:0]       core2_table,
    output reg  [77:0]       well2_table,
    output reg  [71:0]       depth_table,
    output reg               clear_errors,
    output reg               clear_counters,
    output reg               bist_start,

    // Status and counters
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

    // Synchronize the request toggle and the ring reset
    wire request_synced;
    wire ring_in_reset;

    sync_bit u_request_sync (
        .clk   (clk),
        .reset (reset),
        .d     (request_toggle),
        .q     (request_synced)
    );

    sync_bit u_ring_reset_sync (
        .clk   (clk),
        .reset (reset),
        .d     (ring_reset),
        .q     (ring_in_reset)
    );

    // Capture a new request and execute it on the next cycle. While the ring
    // side is in reset its toggle is followed without executing, and the
    // extra cycle lets a ring reset that is synchronized one cycle after the
    // toggle still cancel the write.
    reg        request_seen;
    reg        execute;
    reg        write;
    reg [7:0]  address;
    reg [15:0] data;
    wire       new_request;

    assign new_request = (request_synced != request_seen) & ~ring_in_reset;

    always @(posedge clk) begin
        if (reset) begin
            request_seen <= 1'b0;
            execute      <= 1'b0;
        end else begin
            request_seen <= request_synced;
            execute      <= new_request;
        end
    end

    // Held request fields are stable for as long as the toggle differs
    always @(posedge clk) begin
        if (new_request) begin
            write   <= request_write;
            address <= request_address;
            data    <= request_data;
        end
    end

    // Acknowledge once the request has executed
    always @(posedge clk) begin
        if (reset) begin
            acknowledge_toggle <= 1'b0;
        end else if (ring_in_reset) begin
            acknowledge_toggle <= request_synced;
        end else if (execute) begin
            acknowledge_toggle <= request_seen;
        end
    end

    // Decode the table address, 0x08 + 6k + field
    wire       table_range;
    wire [4:0] table_offset;
    reg  [1:0] table_class;
    reg  [2:0] table_field;

    assign table_range  = (address >= 8'h08) & (address < 8'h1a);
    assign table_offset = address[4:0] - 5'd8;

    always @(*) begin
        if (table_offset >= 5'd12) begin
            table_class = 2'd2;
            table_field = table_offset[2:0] - 3'd4;
        end else if (table_offset >= 5'd6) begin
            table_class = 2'd1;
            table_field = table_offset[2:0] - 3'd6;
        end else begin
            table_class = 2'd0;
            table_field = table_offset[2:0];
        end
    end

    // Write the configuration
    wire write_now;
    wire write_control;
    wire write_window;
    wire write_table;

    assign write_now     = execute & write & ~ring_in_reset;
    assign write_control = write_now & (address == 8'h00);
    assign write_window  = write_now & (address == 8'h01);
    assign write_table   = write_now & table_range;

    always @(posedge clk) begin
        if (reset) begin
            run            <= 1'b0;
            clear_errors   <= 1'b0;
            bist_start     <= 1'b0;
            clear_counters <= 1'b0;
        end else begin
            if (write_control)
                run <= data[0];
            clear_errors   <= write_control & data[1];
            bist_start     <= write_control & data[2];
            clear_counters <= write_control & data[3];
        end
    end

    // Clamp the window to its legal range of 8 to 16
    always @(posedge clk) begin
        if (reset) begin
            window_log2 <= 5'd14;
        end else if (write_window) begin
            if (data[15:4] != 12'd0)
                window_log2 <= 5'd16;
            else if (data[3:0] < 4'd8)
                window_log2 <= 5'd8;
            else
                window_log2 <= {1'b0, data[3:0]};
        end
    end

    integer k;

    always @(posedge clk) begin
        if (reset) begin
            core2_table <= 78'd0;
            well2_table <= 78'd0;
            depth_table <= 72'd0;
        end else if (write_table) begin
            for (k = 0; k < 3; k = k + 1) begin
                if (table_class == k[1:0]) begin
                    case (table_field)
                        3'd0: core2_table[26*k +: 16]    <= data;
                        3'd1: core2_table[26*k+16 +: 10] <= data[9:0];
                        3'd2: well2_table[26*k +: 16]    <= data;
                        3'd3: well2_table[26*k+16 +: 10] <= data[9:0];
                        3'd4: depth_table[24*k +: 16]    <= data;
                        3'd5: depth_table[24*k+16 +: 8]  <= data[7:0];
                        default: ;
                    endcase
                end
            end
        end
    end

    // Select the read word
    wire [31:0] fail_wide;
    wire [25:0] core2_class;
    wire [25:0] well2_class;
    wire [23:0] depth_class;
    reg  [15:0] table_word;
    reg  [15:0] read_word;

    assign fail_wide   = {{(32-MACROS){1'b0}}, bist_fail};
    assign core2_class = core2_table[26*table_class +: 26];
    assign well2_class = well2_table[26*table_class +: 26];
    assign depth_class = depth_table[24*table_class +: 24];

    always @(*) begin
        case (table_field)
            3'd0: table_word = core2_class[15:0];
            3'd1: table_word = {6'd0, core2_class[25:16]};
            3'd2: table_word = well2_class[15:0];
            3'd3: table_word = {6'd0, well2_class[25:16]};
            3'd4: table_word = depth_class[15:0];
            3'd5: table_word = {8'd0, depth_class[23:16]};
            default: table_word = 16'd0;
        endcase
    end

    always @(*) begin
        case (address)
            8'h00: read_word = {15'd0, run};
            8'h01: read_word = {11'd0, window_log2};
            8'h02: read_word = status_word;
            8'h03: read_word = {11'd0, error_flags};
            8'h04: read_word = fail_wide[15:0];
            8'h05: read_word = fail_wide[31:16];
            8'h20: read_word = count_events[15:0];
            8'h21: read_word = count_events[31:16];
            8'h22: read_word = count_pairs[15:0];
            8'h23: read_word = count_pairs[31:16];
            8'h24: read_word = count_cycles[15:0];
            8'h25: read_word = count_cycles[31:16];
            8'h26: read_word = count_walks[15:0];
            8'h27: read_word = count_walks[31:16];
            8'h28: read_word = count_squashes;
            8'h29: read_word = count_stale_drops;
            8'h2a: read_word = {8'd0, max_commit_latency};
            8'h2b: read_word = {6'd0, queue_peak};
            8'h2c: read_word = {6'd0, particle_count};
            8'h2d: read_word = {12'd0, max_epoch_count};
            8'h2e: read_word = now[15:0];
            8'h2f: read_word = {8'd0, now[23:16]};
            8'h30: read_word = {6'd0, max_commit_span};
            8'h31: read_word = {6'd0, max_decision_wait};
            8'h34: read_word = conflict_time[15:0];
            8'h35: read_word = {8'd0, conflict_time[23:16]};
            8'h36: read_word = {7'd0, conflict_owner};
            8'h37: read_word = {7'd0, conflict_partner};
            default: read_word = table_range ? table_word : 16'd0;
        endcase
    end

    // Read data crosses back held, so it takes no reset
    always @(posedge clk) begin
        if (execute && !write)
            read_data <= read_word;
    end

endmodule
