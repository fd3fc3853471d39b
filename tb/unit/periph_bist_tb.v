// BIST controller testbench

`timescale 1ns/1ps

module periph_bist_tb;

    reg clk;
    reg reset;

    initial clk = 1'b0;
    always #0.5555 clk = ~clk;

    reg  start;
    wire running;
    wire done;
    wire pass;
    wire soft_clear;

    wire       bist_select;
    wire       bist_ce;
    wire       bist_we;
    wire [7:0] bist_addr;
    wire       bist_data;
    wire       bist_compare;
    wire       bist_expect;
    wire       bist_clear;
    wire [3:0] fail;
    wire [3:0] fail_flags;

    bist_controller #(
        .MACROS (4)
    ) u_dut (
        .clk (clk), .reset (reset), .start (start), .running (running), .done (done),
        .pass (pass), .soft_clear (soft_clear), .bist_select (bist_select), .bist_ce (bist_ce),
        .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data),
        .bist_compare (bist_compare), .bist_expect (bist_expect), .bist_clear (bist_clear),
        .fail (fail), .fail_flags (fail_flags)
    );

    // Functional traffic that the collars must ignore
    reg          ce;
    reg          we;
    reg  [7:0]   addr;
    reg  [127:0] wdata;
    wire [127:0] state_rdata;
    wire [31:0]  time_rdata;
    wire [33:0]  cells_rdata;
    wire [45:0]  queue_rdata;

    always @(negedge clk) begin
        ce    <= $random;
        we    <= $random;
        addr  <= $random;
        wdata <= {$random, $random, $random, $random};
    end

    sram_state u_state (
        .clk (clk), .reset (reset), .test_enable (1'b0),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (state_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (fail[0])
    );

    sram_time u_time (
        .clk (clk), .reset (reset), .test_enable (1'b0),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata[31:0]), .rdata (time_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (fail[1])
    );

    sram_cells u_cells (
        .clk (clk), .reset (reset), .test_enable (1'b0),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata[33:0]), .rdata (cells_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (fail[2])
    );

    sram_queue u_queue (
        .clk (clk), .reset (reset), .test_enable (1'b0),
        .ren (ce), .raddr (addr[4:0]), .rdata (queue_rdata),
        .wen (we), .waddr (addr[7:3]), .wdata (wdata[45:0]),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (fail[3])
    );

    integer errors;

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

    // Watch the bus
    integer reads;
    integer writes;
    integer soft_clears;
    integer clears;
    integer cycles;
    reg     was_running;

    always @(posedge clk) begin
        if (bist_ce && bist_we)
            writes = writes + 1;
        if (bist_ce && !bist_we)
            reads = reads + 1;
        if (bist_ce)
            check("access only while selected", bist_select === 1'b1);
        if (bist_compare)
            check("compare only on reads", bist_ce === 1'b1 && bist_we === 1'b0);
        if (soft_clear) begin
            soft_clears = soft_clears + 1;
            check("soft clear while running", running === 1'b1);
        end
        if (bist_clear)
            clears = clears + 1;
        if (running)
            cycles = cycles + 1;
        check("select follows running", bist_select === running);
    end

    // Corrupt the last read of the march when +late_fault is given, to show
    // that the drain waits for the final compare
    reg late_fault;

    always @(posedge clk) begin
        if (late_fault && bist_ce && !bist_we && bist_addr == 8'd255 && u_dut.draining) begin
            #0.1;
            force u_state.rdata[0] = 1'b1;
            @(posedge clk);
            #0.1;
            release u_state.rdata[0];
        end
    end

    task run_march;
        begin
            reads = 0;
            writes = 0;
            soft_clears = 0;
            clears = 0;
            cycles = 0;
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            check("running after start", running === 1'b1 && done === 1'b0);
            while (!done && cycles < 5000)
                @(negedge clk);
            @(negedge clk);
            $display("  %0d cycles, %0d writes, %0d reads, flags %b", cycles, writes, reads, fail_flags);
            check("march length", writes == 5 * 256 && reads == 5 * 256);
            check("one soft clear", soft_clears == 1);
            check("one collar clear", clears == 1);
            check("done", done === 1'b1 && running === 1'b0);
        end
    endtask

    reg [8*32-1:0] fault_name;
    integer        fault_address;
    reg [3:0]      expected_flags;

    initial begin
        errors = 0;
        start = 1'b0;

        // Name the macro that the planted fault must flag
        expected_flags = 4'b0000;
        late_fault = $test$plusargs("late_fault");
        if (late_fault)
            expected_flags = 4'b0001;
        if (!$value$plusargs("sram_fault_address=%d", fault_address))
            fault_address = 5;
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            if (fault_name == "fakeram_256x128")
                expected_flags = 4'b0001;
            if (fault_name == "fakeram7_256x32")
                expected_flags = 4'b0010;
            if (fault_name == "fakeram7_256x34")
                expected_flags = 4'b0100;
            if (fault_name == "fakeregfile_32x46" && fault_address < 32)
                expected_flags = 4'b1000;
            $display("planted fault in %0s at word %0d", fault_name, fault_address);
        end
        if ($test$plusargs("expect_pass"))
            expected_flags = 4'b0000;

        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        check("idle after reset", running === 1'b0 && done === 1'b0 && pass === 1'b0 && bist_select === 1'b0);

        $display("first march");
        run_march;
        check("fail flags", fail_flags === expected_flags);
        check("pass", pass === (expected_flags == 4'b0000));

        // Ignore a start while running, then run again
        $display("second march with a repeated start");
        reads = 0;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        check("done cleared at start", done === 1'b0 && pass === 1'b0);
        repeat (100) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        while (!done)
            @(negedge clk);
        check("repeated start ignored", reads == 5 * 256);
        check("fail flags again", fail_flags === expected_flags);
        check("pass again", pass === (expected_flags == 4'b0000));

        // Reset in mid-march stops it at once
        $display("reset in mid-march");
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (700) @(negedge clk);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        check("reset stops the march", running === 1'b0 && bist_select === 1'b0 && bist_ce === 1'b0 && done === 1'b0);

        if (errors == 0)
            $display("PASS periph_bist_tb");
        else
            $display("FAIL periph_bist_tb: %0d errors", errors);
        $finish;
    end

endmodule
