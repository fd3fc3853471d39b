// SRAM wrapper testbench

`timescale 1ns/1ps

module periph_sram_tb;

    reg clk;
    reg reset;
    reg test_enable;

    initial clk = 1'b0;
    always #0.5555 clk = ~clk;

    // Functional ports
    reg          ce;
    reg          we;
    reg  [7:0]   addr;
    reg  [127:0] wdata;
    wire [127:0] state_rdata;
    wire [31:0]  time_rdata;
    wire [33:0]  cells_rdata;
    reg          ren;
    reg  [4:0]   raddr;
    reg          wen;
    reg  [4:0]   waddr;
    reg  [45:0]  queue_wdata;
    wire [45:0]  queue_rdata;

    // BIST bus
    reg        bist_select;
    reg        bist_ce;
    reg        bist_we;
    reg  [7:0] bist_addr;
    reg        bist_data;
    reg        bist_compare;
    reg        bist_expect;
    reg        bist_clear;
    wire [3:0] bist_fail;

    sram_state u_state (
        .clk (clk), .reset (reset), .test_enable (test_enable),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (state_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bist_fail[0])
    );

    sram_time u_time (
        .clk (clk), .reset (reset), .test_enable (test_enable),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata[31:0]), .rdata (time_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bist_fail[1])
    );

    sram_cells u_cells (
        .clk (clk), .reset (reset), .test_enable (test_enable),
        .ce (ce), .we (we), .addr (addr), .wdata (wdata[33:0]), .rdata (cells_rdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bist_fail[2])
    );

    sram_queue u_queue (
        .clk (clk), .reset (reset), .test_enable (test_enable),
        .ren (ren), .raddr (raddr), .rdata (queue_rdata),
        .wen (wen), .waddr (waddr), .wdata (queue_wdata),
        .bist_select (bist_select), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bist_fail[3])
    );

    integer errors;
    integer i;
    reg [4:0] expected_fail;
    reg [8*32-1:0] fault_name;

    function [127:0] pattern;
        input [7:0] index;
        begin
            pattern = {4{index * 8'd37 + 8'd11, 24'h5a3c96 ^ {3{index}}}};
        end
    endfunction

    function [45:0] queue_pattern;
        input [7:0] index;
        reg [127:0] word;
        begin
            word = pattern(index);
            queue_pattern = word[52:7];
        end
    endfunction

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

    task idle_inputs;
        begin
            ce = 1'b0;
            we = 1'b0;
            ren = 1'b0;
            wen = 1'b0;
            bist_ce = 1'b0;
            bist_we = 1'b0;
            bist_compare = 1'b0;
            bist_clear = 1'b0;
        end
    endtask

    // One BIST operation in one cycle
    task bist_op;
        input       write;
        input [7:0] address;
        input       value;
        begin
            @(negedge clk);
            idle_inputs;
            bist_ce = 1'b1;
            bist_we = write;
            bist_addr = address;
            bist_data = value;
            bist_compare = ~write;
            bist_expect = value;
        end
    endtask

    initial begin
        errors = 0;
        test_enable = 1'b0;
        bist_select = 1'b0;
        bist_addr = 8'd0;
        bist_data = 1'b0;
        bist_expect = 1'b0;
        addr = 8'd0;
        wdata = 128'd0;
        raddr = 5'd0;
        waddr = 5'd0;
        queue_wdata = 46'd0;
        idle_inputs;

        // Name the wrapper that the planted fault must flag
        expected_fail = 4'b0000;
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            if (fault_name == "fakeram_256x128")
                expected_fail = 4'b0001;
            if (fault_name == "fakeram7_256x32")
                expected_fail = 4'b0010;
            if (fault_name == "fakeram7_256x34")
                expected_fail = 4'b0100;
            if (fault_name == "fakeregfile_32x46")
                expected_fail = 4'b1000;
            $display("planted fault in %0s", fault_name);
        end

        // Reset
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        check("fail clear after reset", bist_fail === 4'b0000);

        // Write 32 words through the functional ports
        $display("functional writes");
        for (i = 0; i < 32; i = i + 1) begin
            @(negedge clk);
            idle_inputs;
            ce = 1'b1;
            we = 1'b1;
            addr = i;
            wdata = pattern(i);
            wen = 1'b1;
            waddr = i;
            queue_wdata = queue_pattern(i);
        end

        // Read them back, each on the next cycle
        $display("functional reads");
        for (i = 0; i < 32; i = i + 1) begin
            @(negedge clk);
            idle_inputs;
            ce = 1'b1;
            addr = i;
            ren = 1'b1;
            raddr = i;
            @(negedge clk);
            idle_inputs;
            if (i != 5 || expected_fail == 4'b0000) begin
                check("state read", state_rdata === pattern(i));
                check("time read", time_rdata === (pattern(i) & 128'hffffffff));
                check("cells read", cells_rdata === (pattern(i) & 128'h3ffffffff));
                check("queue read", queue_rdata === queue_pattern(i));
            end

            // Hold the word while the macro is idle
            @(negedge clk);
            if (i != 5 || expected_fail == 4'b0000) begin
                check("state hold", state_rdata === pattern(i));
                check("queue hold", queue_rdata === queue_pattern(i));
            end
        end

        // Read and write one queue word in the same cycle
        $display("queue read during write");
        @(negedge clk);
        idle_inputs;
        ren = 1'b1;
        raddr = 5'd9;
        wen = 1'b1;
        waddr = 5'd9;
        queue_wdata = 46'h15555aaaa333;
        @(negedge clk);
        idle_inputs;
        check("queue old word", queue_rdata === queue_pattern(9));
        ren = 1'b1;
        raddr = 5'd9;
        @(negedge clk);
        idle_inputs;
        check("queue new word", queue_rdata === 46'h15555aaaa333);

        // Ignore functional inputs while the collar is selected
        $display("collar select");
        bist_select = 1'b1;
        @(negedge clk);
        ce = 1'b1;
        we = 1'b1;
        addr = 8'd3;
        wdata = 128'd0;
        wen = 1'b1;
        waddr = 5'd3;
        queue_wdata = 46'd0;
        @(negedge clk);
        idle_inputs;
        bist_select = 1'b0;
        @(negedge clk);
        ce = 1'b1;
        addr = 8'd3;
        ren = 1'b1;
        raddr = 5'd3;
        @(negedge clk);
        idle_inputs;
        check("state kept under collar", state_rdata === pattern(3));
        check("queue kept under collar", queue_rdata === queue_pattern(3));

        // Write ones at word 5 and zeros at 37, then compare both
        $display("BIST compare");
        bist_select = 1'b1;
        bist_op(1'b1, 8'd5, 1'b1);
        bist_op(1'b1, 8'd37, 1'b0);
        bist_op(1'b0, 8'd5, 1'b1);
        bist_op(1'b0, 8'd37, 1'b0);
        @(negedge clk);
        idle_inputs;
        @(negedge clk);
        check("fail flags after word 5", bist_fail === expected_fail);

        // A queue access at 37 must not land on word 5
        bist_op(1'b0, 8'd5, 1'b1);
        @(negedge clk);
        idle_inputs;
        @(negedge clk);
        check("queue ignores high address", bist_fail === expected_fail);

        // A queue compare above 32 is skipped, the others must flag
        bist_op(1'b0, 8'd37, 1'b1);
        @(negedge clk);
        idle_inputs;
        @(negedge clk);
        check("compare above 32", bist_fail === (4'b0111 | expected_fail));

        // Clear the flags
        @(negedge clk);
        bist_clear = 1'b1;
        @(negedge clk);
        idle_inputs;
        check("fail cleared", bist_fail === 4'b0000);

        // Keep a flag through an idle cycle and clear it by reset
        bist_op(1'b0, 8'd5, 1'b0);
        @(negedge clk);
        idle_inputs;
        @(negedge clk);
        @(negedge clk);
        check("fail sticky", bist_fail === 4'b1111);
        reset = 1'b1;
        @(negedge clk);
        reset = 1'b0;
        check("fail cleared by reset", bist_fail === 4'b0000);
        bist_select = 1'b0;

        if (errors == 0)
            $display("PASS periph_sram_tb");
        else
            $display("FAIL periph_sram_tb: %0d errors", errors);
        $finish;
    end

endmodule
