// Four-state reset testbench

`timescale 1ns/100fs

module tb_fourstate;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = 32'd0;
    reg          mesh_in_valid = 1'b0;
    reg  [127:0] mesh_in_data = 128'd0;
    reg          mesh_out_ready = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    reg          scan_enable = 1'b0;
    reg          test_mode = 1'b0;

    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire         mesh_in_ready;
    wire         mesh_out_valid;
    wire [127:0] mesh_out_data;
    wire [15:0]  scan_out;

    dmd_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .mesh_in_valid  (mesh_in_valid),
        .mesh_in_ready  (mesh_in_ready),
        .mesh_in_data   (mesh_in_data),
        .mesh_out_valid (mesh_out_valid),
        .mesh_out_ready (mesh_out_ready),
        .mesh_out_data  (mesh_out_data),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_enable    (scan_enable),
        .test_mode      (test_mode)
    );

    // Clocks
    // The ring clock starts 3.7 ns late, so its edges never meet the core's.
    always #0.5555 clk = ~clk;

    initial begin
        #3.7;
        forever #5 ring_clk = ~ring_clk;
    end

    // Options
    reg [8*16-1:0] order;
    reg [8*256-1:0] dump_file;
    integer dump_depth;
    reg dump_history;
    integer cycles;
    integer settle;

    initial begin
        if (!$value$plusargs("order=%s", order))
            order = "together";
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 2000;
        if (!$value$plusargs("settle=%d", settle))
            settle = 8;
        if (!$value$plusargs("dump=%s", dump_file))
            dump_file = "";
        if (!$value$plusargs("dump_depth=%d", dump_depth))
            dump_depth = 0;
        dump_history = $test$plusargs("dump_history");

        // Dump from the start when the history is needed to find the first unknown
        if (dump_history && dump_file != "") begin
            $dumpfile(dump_file);
            $dumpvars(dump_depth, dut);
        end
    end

    // Count clock edges inside each reset
    integer core_edges = 0;
    integer ring_edges_core = 0;
    integer ring_edges_ring = 0;

    always @(posedge clk)
        if (!rst_n)
            core_edges = core_edges + 1;

    always @(posedge ring_clk) begin
        if (!rst_n)
            ring_edges_core = ring_edges_core + 1;
        if (!ring_rst_n)
            ring_edges_ring = ring_edges_ring + 1;
    end

    // Release the core reset after its minimum length, or later
    task core_release;
        input integer ring_edges;
        begin
            wait (core_edges >= 32 && ring_edges_core >= ring_edges);
            @(negedge clk);
            rst_n = 1'b1;
            $display("fourstate: rst_n released at %0.3f ns after %0d clk and %0d ring_clk edges",
                     $realtime, core_edges, ring_edges_core);
        end
    endtask

    // Release the ring reset after its minimum length, or later
    task ring_release;
        input integer ring_edges;
        begin
            wait (ring_edges_ring >= ring_edges);
            @(negedge ring_clk);
            ring_rst_n = 1'b1;
            $display("fourstate: ring_rst_n released at %0.3f ns after %0d ring_clk edges",
                     $realtime, ring_edges_ring);
        end
    endtask

    // Output checks
    reg core_checked = 1'b0;
    reg ring_checked = 1'b0;
    integer failures = 0;
    integer core_samples = 0;
    integer ring_samples = 0;
    reg dumped = 1'b0;

    task report;
        input [8*24-1:0] name;
        input [127:0] value;
        begin
            failures = failures + 1;
            if (failures <= 20)
                $display("fourstate: FAIL %0s is %0b at %0.3f ns", name, value, $realtime);
            if (failures == 1 && dump_file != "") begin
                if (!dump_history) begin
                    $dumpfile(dump_file);
                    $dumpvars(dump_depth, dut);
                end
                dumped = 1'b1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            core_samples = core_samples + 1;
            if (^mesh_in_ready === 1'bx)
                report("mesh_in_ready", mesh_in_ready);
            if (^mesh_out_valid === 1'bx)
                report("mesh_out_valid", mesh_out_valid);
            if (mesh_out_valid === 1'b1 && ^mesh_out_data === 1'bx)
                report("mesh_out_data", mesh_out_data);
            // Judge scan_out in test mode only. In operation it shows the last
            // flop of each chain, which may be a datapath register without reset.
            if (test_mode === 1'b1 && ^scan_out === 1'bx)
                report("scan_out", scan_out);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_checked) begin
            ring_samples = ring_samples + 1;
            if (^ring_out_valid === 1'bx)
                report("ring_out_valid", ring_out_valid);
            if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)
                report("ring_out_data", ring_out_data);
        end
    end

    // Wait for the settling cycles of both domains
    task start_checks;
        begin
            repeat (settle) @(posedge clk);
            core_checked = 1'b1;
            repeat (settle / 2) @(posedge ring_clk);
            ring_checked = 1'b1;
            $display("fourstate: checking outputs from %0.3f ns", $realtime);
        end
    endtask

    // Stop soon after the snapshot, so that the dump holds the failing state
    initial begin
        wait (dumped);
        #0.2;
        $display("fourstate: state of the design written to %0s", dump_file);
        $display("FOURSTATE FAIL");
        $finish;
    end

    // Reset orders
    // Both resets are asserted from the start. One of them may be held for
    // ten more ring_clk cycles, so that the other domain leaves reset first.
    initial begin
        #0.01;
        if (order == "together") begin
            fork
                core_release(3);
                ring_release(3);
            join
        end else if (order == "core_last") begin
            fork
                core_release(13);
                ring_release(3);
            join
        end else if (order == "ring_last") begin
            fork
                core_release(3);
                ring_release(13);
            join
        end else begin
            $display("fourstate: FAIL unknown order %0s", order);
            $display("FOURSTATE FAIL");
            $finish;
        end
        start_checks;

        repeat (cycles) @(posedge clk);
        #0.1;
        $display("fourstate: %0d core and %0d ring samples, %0d unknown", core_samples, ring_samples, failures);
        if (failures == 0 && core_samples > 0 && ring_samples > 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL");
        $finish;
    end

endmodule
