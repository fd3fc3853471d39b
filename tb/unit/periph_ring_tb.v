// Configuration ring testbench

`timescale 1ps/1ps

module periph_ring_tb;

    // Core at 900 MHz and ring at 100 MHz, with a drifting phase
    reg clk;
    reg ring_clk;

    initial clk = 1'b0;
    always #555.5 clk = ~clk;

    initial begin
        ring_clk = 1'b0;
        #3170;
        forever #5003 ring_clk = ~ring_clk;
    end

    // Reset pins through the synchronizers of the top level
    reg  rst_n;
    reg  ring_rst_n;
    wire core_reset;
    wire ring_reset;

    reset_sync u_core_reset (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .reset (core_reset)
    );

    reset_sync u_ring_reset (
        .clk (ring_clk), .rst_n (ring_rst_n), .test_mode (1'b0), .reset (ring_reset)
    );

    reg         ring_in_valid;
    reg  [31:0] ring_in_data;
    wire        ring_out_valid;
    wire [31:0] ring_out_data;

    wire        run;
    wire [4:0]  window_log2;
    wire [77:0] core2_table;
    wire [77:0] well2_table;
    wire [71:0] depth_table;
    wire        clear_errors;
    wire        clear_counters;
    wire        bist_start;

    // Fixed status inputs, each word distinct
    wire [15:0] status_word        = 16'h0051;
    wire [3:0]  error_flags        = 4'h5;
    wire [21:0] bist_fail          = 22'h2a5c3f;
    wire [31:0] count_events       = 32'h11112222;
    wire [31:0] count_pairs        = 32'h33334444;
    wire [31:0] count_cycles       = 32'h55556666;
    wire [31:0] count_walks        = 32'h77778888;
    wire [15:0] count_squashes     = 16'h9999;
    wire [15:0] count_stale_drops  = 16'haaaa;
    wire [7:0]  max_commit_latency = 8'h1b;
    wire [9:0]  queue_peak         = 10'h2cc;
    wire [9:0]  particle_count     = 10'h1dd;
    wire [3:0]  max_epoch_count    = 4'h3;
    wire [23:0] now                = 24'habcdef;

    config_ring u_dut (
        .ring_clk (ring_clk), .ring_reset (ring_reset), .clk (clk), .core_reset (core_reset),
        .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
        .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
        .run (run), .window_log2 (window_log2), .core2_table (core2_table),
        .well2_table (well2_table), .depth_table (depth_table),
        .clear_errors (clear_errors), .clear_counters (clear_counters), .bist_start (bist_start),
        .status_word (status_word), .error_flags (error_flags), .bist_fail (bist_fail),
        .count_events (count_events), .count_pairs (count_pairs), .count_cycles (count_cycles),
        .count_walks (count_walks), .count_squashes (count_squashes),
        .count_stale_drops (count_stale_drops), .max_commit_latency (max_commit_latency),
        .queue_peak (queue_peak), .particle_count (particle_count),
        .max_epoch_count (max_epoch_count), .now (now)
    );

    integer errors;
    integer seed;

    task check;
        input [255:0] label;
        input         ok;
        begin
            if (!ok) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // Count the core pulses
    integer clear_errors_count;
    integer clear_counters_count;
    integer bist_start_count;

    always @(posedge clk) begin
        if (clear_errors)
            clear_errors_count = clear_errors_count + 1;
        if (clear_counters)
            clear_counters_count = clear_counters_count + 1;
        if (bist_start)
            bist_start_count = bist_start_count + 1;
    end

    // Record every output word and check that valid follows the input by two cycles
    reg [31:0] replies [0:4095];
    integer    sent;
    integer    received;
    reg        valid_delay1;
    reg        valid_delay2;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            valid_delay1 <= 1'b0;
            valid_delay2 <= 1'b0;
        end else begin
            valid_delay1 <= ring_in_valid;
            valid_delay2 <= valid_delay1;
            check("ring valid delay", (ring_out_valid & ~ring_reset) === valid_delay2);
            if (ring_out_valid) begin
                replies[received] = ring_out_data;
                received = received + 1;
            end
        end
    end

    // Ring words
    localparam [1:0] WRITE    = 2'd1;
    localparam [1:0] READ     = 2'd2;
    localparam [1:0] RESPONSE = 2'd3;

    function [31:0] word;
        input [1:0]  command;
        input [5:0]  hops;
        input [7:0]  address;
        input [15:0] data;
        begin
            word = {command, hops, address, data};
        end
    endfunction

    // Put one word on the ring for one cycle
    task send;
        input [31:0] value;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = value;
            sent = sent + 1;
        end
    endtask

    // Drop the input just after the word is taken
    task release_input;
        begin
            @(posedge ring_clk);
            #100;
            ring_in_valid = 1'b0;
        end
    endtask

    task gap;
        input integer cycles;
        begin
            repeat (cycles) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                ring_in_data  = $random(seed);
            end
        end
    endtask

    // Wait for the reply to the last word sent
    task last_reply;
        output [31:0] value;
        integer waited;
        begin
            waited = 0;
            while (received < sent && waited < 10) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
                waited = waited + 1;
            end
            check("reply arrived", received == sent);
            value = replies[sent - 1];
        end
    endtask

    reg [31:0] reply;

    task ring_write;
        input [7:0]  address;
        input [15:0] data;
        begin
            send(word(WRITE, 6'd0, address, data));
            last_reply(reply);
            check("write response", reply === word(RESPONSE, 6'd0, address, data));
        end
    endtask

    task ring_read;
        input  [7:0]  address;
        output [15:0] data;
        begin
            send(word(READ, 6'd0, address, 16'h5555));
            last_reply(reply);
            check("read response", reply[31:16] === {RESPONSE, 6'd0, address});
            data = reply[15:0];
        end
    endtask

    reg [15:0] value;

    task core_write;
        input [7:0]  address;
        input [15:0] data;
        begin
            ring_write(8'h03, {8'd0, address});
            ring_write(8'h04, data);
            gap(4);
        end
    endtask

    task core_read;
        input  [7:0]  address;
        output [15:0] data;
        begin
            ring_write(8'h01, {8'd0, address});
            gap(4);
            ring_read(8'h00, value);
            check("read data valid", value[1:0] === 2'b10);
            ring_read(8'h02, data);
        end
    endtask

    task expect_core;
        input [7:0]  address;
        input [15:0] expected;
        begin
            core_read(address, value);
            if (value !== expected)
                $display("  core register %h reads %h, expected %h", address, value, expected);
            check("core read", value === expected);
        end
    endtask

    task wait_both_out_of_reset;
        begin
            while (core_reset || ring_reset || u_dut.core_in_reset)
                @(negedge ring_clk);
        end
    endtask

    integer i;
    integer k;
    integer busy_cycles;
    integer delay;
    integer before_counters;
    integer before_start;
    reg [15:0] window_before;
    reg [15:0] status;

    initial begin
        errors = 0;
        seed = 7;
        sent = 0;
        received = 0;
        clear_errors_count = 0;
        clear_counters_count = 0;
        bist_start_count = 0;
        ring_in_valid = 1'b0;
        ring_in_data = 32'd0;

        // Start with both resets longer than their minimum
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #50000;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_both_out_of_reset;
        gap(2);
        check("core reset values", run === 1'b0 && window_log2 === 5'd14 && core2_table === 78'd0);

        // Write and read every kind of core register
        $display("core registers");
        core_write(8'h01, 16'd11);
        check("window written", window_log2 === 5'd11);
        expect_core(8'h01, 16'd11);
        core_write(8'h01, 16'd3);
        check("window clamped low", window_log2 === 5'd8);
        core_write(8'h01, 16'd40);
        check("window clamped high", window_log2 === 5'd16);
        core_write(8'h00, 16'h0001);
        check("run set", run === 1'b1);
        expect_core(8'h00, 16'h0001);
        for (k = 0; k < 3; k = k + 1) begin
            core_write(8'h08 + 6 * k + 0, 16'h1000 + k);
            core_write(8'h08 + 6 * k + 1, 16'hfe00 + k);
            core_write(8'h08 + 6 * k + 2, 16'h2000 + k);
            core_write(8'h08 + 6 * k + 3, 16'h0100 + k);
            core_write(8'h08 + 6 * k + 4, 16'h3000 + k);
            core_write(8'h08 + 6 * k + 5, 16'h0040 + k);
        end
        for (k = 0; k < 3; k = k + 1) begin
            check("core2 packing", core2_table[26 * k +: 26] === 26'h2001000 + k * 26'h0010001);
            check("well2 packing", well2_table[26 * k +: 26] === 26'h1002000 + k * 26'h0010001);
            check("depth packing", depth_table[24 * k +: 24] === 24'h403000 + k * 24'h010001);
            expect_core(8'h08 + 6 * k + 0, 16'h1000 + k);
            expect_core(8'h08 + 6 * k + 1, 16'h0200 + k);
            expect_core(8'h08 + 6 * k + 3, 16'h0100 + k);
            expect_core(8'h08 + 6 * k + 5, 16'h0040 + k);
        end
        expect_core(8'h02, 16'h0051);
        expect_core(8'h03, 16'h0005);
        expect_core(8'h04, 16'h5c3f);
        expect_core(8'h05, 16'h002a);
        expect_core(8'h20, 16'h2222);
        expect_core(8'h21, 16'h1111);
        expect_core(8'h23, 16'h3333);
        expect_core(8'h24, 16'h6666);
        expect_core(8'h27, 16'h7777);
        expect_core(8'h28, 16'h9999);
        expect_core(8'h29, 16'haaaa);
        expect_core(8'h2a, 16'h001b);
        expect_core(8'h2b, 16'h02cc);
        expect_core(8'h2c, 16'h01dd);
        expect_core(8'h2d, 16'h0003);
        expect_core(8'h2e, 16'hcdef);
        expect_core(8'h2f, 16'h00ab);
        expect_core(8'h06, 16'h0000);
        expect_core(8'h1a, 16'h0000);
        expect_core(8'hff, 16'h0000);

        // Pulse each command bit once
        $display("control pulses");
        core_write(8'h00, 16'h000f);
        gap(2);
        check("one pulse each", clear_errors_count == 1 && clear_counters_count == 1 && bist_start_count == 1);
        expect_core(8'h00, 16'h0001);
        ring_read(8'h03, value);
        check("waddr readback", value === 16'h0000);

        // Forward words for other engines and pass the rest
        $display("hop forwarding");
        send(word(WRITE, 6'd3, 8'h03, 16'h0077));
        send(word(READ, 6'd1, 8'h00, 16'h1234));
        send(word(RESPONSE, 6'd5, 8'h02, 16'h4321));
        send(word(2'd0, 6'd9, 8'h04, 16'h0f0f));
        send(word(WRITE, 6'd63, 8'h04, 16'h0001));
        gap(4);
        check("write forwarded", replies[sent - 5] === word(WRITE, 6'd2, 8'h03, 16'h0077));
        check("read forwarded", replies[sent - 4] === word(READ, 6'd0, 8'h00, 16'h1234));
        check("response passed", replies[sent - 3] === word(RESPONSE, 6'd5, 8'h02, 16'h4321));
        check("idle command passed", replies[sent - 2] === word(2'd0, 6'd9, 8'h04, 16'h0f0f));
        check("far write forwarded", replies[sent - 1] === word(WRITE, 6'd62, 8'h04, 16'h0001));
        ring_read(8'h03, value);
        check("forwarded write not executed", value === 16'h0000);
        ring_read(8'h00, value);
        check("forwarded access not started", value === 16'h0002);

        // Measure busy and accept requests four cycles apart
        $display("busy and overrun");
        ring_write(8'h03, 16'h0001);
        send(word(WRITE, 6'd0, 8'h04, 16'd9));
        busy_cycles = 0;
        for (i = 0; i < 8; i = i + 1) begin
            send(word(READ, 6'd0, 8'h00, 16'd0));
        end
        gap(4);
        for (i = 0; i < 8; i = i + 1) begin
            if (replies[sent - 8 + i] & 32'h1)
                busy_cycles = busy_cycles + 1;
        end
        $display("  busy for %0d ring cycles", busy_cycles);
        check("busy within 4 cycles", busy_cycles >= 1 && busy_cycles <= 4);
        check("window 9", window_log2 === 5'd9);
        for (i = 0; i < 6; i = i + 1) begin
            send(word(WRITE, 6'd0, 8'h04, 16'd8 + (i % 2)));
            gap(3);
        end
        gap(4);
        ring_read(8'h00, value);
        check("no overrun at four cycles", value[2] === 1'b0);
        check("window 9 again", window_log2 === 5'd9);
        send(word(WRITE, 6'd0, 8'h04, 16'd12));
        send(word(WRITE, 6'd0, 8'h04, 16'd13));
        gap(6);
        check("second request dropped", window_log2 === 5'd12);
        ring_read(8'h00, value);
        check("overrun set", value[2] === 1'b1);
        ring_read(8'h00, value);
        check("overrun cleared by reading", value[2] === 1'b0);

        // Reset the ring side in each cycle of a transfer
        $display("ring reset sweep");
        for (delay = 0; delay < 45000; delay = delay + 731) begin
            // Vary the toggle level at which the reset arrives
            before_counters = clear_counters_count;
            if ((delay / 731) % 2 == 0)
                core_write(8'h01, 16'd10);
            ring_write(8'h03, 16'h0000);
            send(word(WRITE, 6'd0, 8'h04, 16'h0009));
            release_input;
            #(delay);
            ring_rst_n = 1'b0;
            #30000;
            ring_rst_n = 1'b1;
            @(negedge ring_reset);
            ring_in_valid = 1'b0;
            received = sent;
            check("at most one pulse after ring reset", clear_counters_count - before_counters <= 1);
            check("run kept", run === 1'b1);

            // Access in the first cycle after the reset
            ring_write(8'h03, 16'h0001);
            ring_write(8'h04, 16'd13);
            gap(4);
            check("write after ring reset", window_log2 === 5'd13);
            ring_read(8'h00, value);
            check("ring status after ring reset", value === 16'h0000);
            expect_core(8'h01, 16'd13);
            gap(10);
            check("no late pulse after ring reset", clear_counters_count - before_counters <= 1);
        end

        // Reset the core side in each cycle of a transfer
        $display("core reset sweep");
        for (delay = 0; delay < 45000; delay = delay + 731) begin
            if ((delay / 731) % 2 == 0)
                core_write(8'h00, 16'h0001);
            before_start = bist_start_count;
            ring_write(8'h03, 16'h0000);
            send(word(WRITE, 6'd0, 8'h04, 16'h0005));
            release_input;
            #(delay);
            rst_n = 1'b0;
            #36000;
            check("core in reset seen", u_dut.core_in_reset === 1'b1);
            ring_read(8'h00, value);
            check("status shows core reset", value[3] === 1'b1 && value[0] === 1'b0);
            rst_n = 1'b1;
            @(negedge core_reset);
            check("core registers reset", run === 1'b0 && window_log2 === 5'd14);
            check("at most one start", bist_start_count - before_start <= 1);

            // Write at once, which is either done or refused with overrun
            ring_write(8'h03, 16'h0001);
            ring_write(8'h04, 16'd12);
            gap(4);
            ring_read(8'h00, status);
            check("done or refused", (window_log2 === 5'd12) != (status[2] === 1'b1));
            wait_both_out_of_reset;
            core_write(8'h01, 16'd11);
            expect_core(8'h01, 16'd11);
            gap(10);
            check("no late start", bist_start_count - before_start <= 1);
        end

        // Reset both sides together
        $display("both resets");
        for (delay = 0; delay < 45000; delay = delay + 2917) begin
            before_counters = clear_counters_count;
            ring_write(8'h03, 16'h0000);
            send(word(WRITE, 6'd0, 8'h04, 16'h0008));
            release_input;
            #(delay);
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #36000;
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
            received = sent;
            wait_both_out_of_reset;
            gap(1);
            received = sent;
            check("both reset", window_log2 === 5'd14 && run === 1'b0);
            core_write(8'h01, 16'd10);
            expect_core(8'h01, 16'd10);
            gap(10);
            check("at most one pulse after both resets", clear_counters_count - before_counters <= 1);
        end

        if (errors == 0)
            $display("PASS periph_ring_tb");
        else
            $display("FAIL periph_ring_tb: %0d errors", errors);
        $finish;
    end

endmodule
