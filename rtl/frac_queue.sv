// ----------------------------------------------------------------------
// frac_queue.sv    Trapezoid queue over two register files
// ----------------------------------------------------------------------

module frac_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_en,

    // write side, from the sweep
    input  logic         q_wr_valid,
    output logic         q_wr_ready,
    input  logic [191:64] q_wr_data,

    // read side, to the clipper
    output logic         q_rd_valid,
    input  logic         q_rd_ready,
    output logic [191:64] q_rd_data
);

    // ------------------------------------------------------------------
    // Pointers and fill
    // ------------------------------------------------------------------

    logic [6:0] write_address;
    logic [6:0] read_address;
    logic [7:0] stored;
    logic       write_fire;
    logic       read_fire;
    logic       pop;
    logic       fetch_valid;
    logic       head_valid;
    logic       spare_valid;
    logic [1:0] held;

    // stored counts words in the macros not yet read, at most 128
    assign q_wr_ready = !stored[7];
    assign write_fire = q_wr_valid && q_wr_ready;
    assign pop        = head_valid && q_rd_ready;

    // Read ahead while the head, the spare and the word in flight leave room
    assign held      = 2'(head_valid) + 2'(spare_valid) + 2'(fetch_valid) - 2'(pop);
    assign read_fire = stored != 8'd0 && held < 2'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_address <= '0;
            read_address  <= '0;
            stored        <= '0;
            fetch_valid   <= 1'b0;
        end else begin
            if (write_fire) begin
                write_address <= write_address + 7'd1;
            end
            if (read_fire) begin
                read_address <= read_address + 7'd1;
            end
            stored      <= stored + 8'(write_fire) - 8'(read_fire);
            fetch_valid <= read_fire;
        end
    end

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------

    logic         macro_clk;
    logic [191:64] read_data;

    // The macros are clocked only in cycles that read or write them
    frac_icg u_queue_icg (
        .clk         (clk),
        .enable      (write_fire || read_fire),
        .test_enable (test_en),
        .gated_clk   (macro_clk)
    );

    // Bits 63:0 of an entry are zero in every format, so they are not kept
    frac_sram_tp128x64 u_queue_ram0 (
        .clk        (macro_clk),
        .read       (read_fire),
        .read_addr  (read_address),
        .rdata      (read_data[127:64]),
        .write      (write_fire),
        .write_addr (write_address),
        .wdata      (q_wr_data[127:64]),
        .wmask      ({64{1'b1}})
    );

    frac_sram_tp128x64 u_queue_ram1 (
        .clk        (macro_clk),
        .read       (read_fire),
        .read_addr  (read_address),
        .rdata      (read_data[191:128]),
        .write      (write_fire),
        .write_addr (write_address),
        .wdata      (q_wr_data[191:128]),
        .wmask      ({64{1'b1}})
    );

    // ------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------

    logic [191:64] head_data;
    logic [191:64] spare_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!head_valid || pop) begin
            head_valid  <= spare_valid || fetch_valid;
            spare_valid <= spare_valid && fetch_valid;
        end else if (fetch_valid) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || pop) begin
            head_data <= spare_valid ? spare_data : read_data;
        end
        if (fetch_valid) begin
            spare_data <= read_data;
        end
    end

    assign q_rd_valid = head_valid;
    assign q_rd_data  = head_data;

endmodule
