// Two-entry mesh FIFO

module mesh_fifo #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire [1:0]       count_next
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       count;
    wire            full;

    wire do_push;
    wire do_pop;

    assign empty   = (count == 2'd0);
    assign full    = (count == 2'd2);
    assign do_push = push & ~full;
    assign do_pop  = pop & ~empty;
    assign head    = read_pointer ? entry1 : entry0;

    assign count_next = count + {1'b0, do_push} - {1'b0, do_pop};

    // Pointers and count
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
        end else begin
            if (do_push)
                write_pointer <= ~write_pointer;
            if (do_pop)
                read_pointer <= ~read_pointer;
            count <= count_next;
        end
    end

    // Entries hold data only, so they take no reset
    always @(posedge clk) begin
        if (do_push && !write_pointer)
            entry0 <= push_data;
        if (do_push && write_pointer)
            entry1 <= push_data;
    end

endmodule
