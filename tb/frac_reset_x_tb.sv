// ----------------------------------------------------------------------
// frac_reset_x_tb.sv    Known outputs after reset, four-state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frac_reset_x_tb;

    localparam real CORE_HALF    = 0.4705;
    localparam real CFG_HALF     = 4.0;
    localparam int  RESET_CYCLES = 10;
    localparam int  CHECK_CYCLES = 320;
    localparam int  OUTPUTS      = 6;

    // ==================================================================
    // Ports
    // ==================================================================

    logic         core_clk = 1'b0;
    logic         cfg_clk  = 1'b0;
    logic         core_rst_n;
    logic         cfg_rst_n;
    logic [127:0] s_axis_vtx_tdata;
    logic         s_axis_vtx_tvalid;
    logic         s_axis_vtx_tready;
    logic         s_axis_vtx_tlast;
    logic [17:0]  s_axis_vtx_tuser;
    logic [19:0]  m_axis_pix_tdata;
    logic         m_axis_pix_tvalid;
    logic         m_axis_pix_tready;
    logic         m_axis_pix_tlast;
    logic [17:0]  m_axis_pix_tuser;
    logic [7:0]   ring_in_data;
    logic         ring_in_valid;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic         scan_en;
    logic         test_mode;
    logic [47:0]  scan_in;
    logic [47:0]  scan_out;

    frac_slice dut (.*);

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(CFG_HALF)  cfg_clk  = ~cfg_clk;

    // ==================================================================
    // Checked outputs
    // ==================================================================

    // The handshake outputs, and the ring byte, which the slice above
    // takes into its ring stage without qualification. Pixel data and
    // TUSER count only while TVALID is high.
    bit    checking = 1'b0;
    int    unknown_cycles [OUTPUTS];
    real   first_unknown  [OUTPUTS];
    string output_name    [OUTPUTS];

    initial begin
        output_name[0] = "s_axis_vtx_tready";
        output_name[1] = "m_axis_pix_tvalid";
        output_name[2] = "m_axis_pix_tlast";
        output_name[3] = "m_axis_pix_tdata and tuser while tvalid";
        output_name[4] = "ring_out_valid";
        output_name[5] = "ring_out_data";
        foreach (unknown_cycles[index]) begin
            unknown_cycles[index] = 0;
            first_unknown[index]  = 0.0;
        end
    end

    task automatic observe(input int index, input logic [37:0] value);
        if ((^value) === 1'bx) begin
            if (unknown_cycles[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown_cycles[index]++;
        end
    endtask

    // Sampled mid-cycle of each output's own clock
    always @(negedge core_clk) begin
        if (checking) begin
            observe(0, s_axis_vtx_tready);
            observe(1, m_axis_pix_tvalid);
            observe(2, m_axis_pix_tlast);
            if (m_axis_pix_tvalid === 1'b1) begin
                observe(3, {m_axis_pix_tdata, m_axis_pix_tuser});
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            observe(4, ring_out_valid);
            observe(5, ring_out_data);
        end
    end

    // ==================================================================
    // Reset and run
    // ==================================================================

    initial begin
        int    failed;
        string label;

        if (!$value$plusargs("label=%s", label)) begin
            label = "RTL";
        end

        // Every input known from the start, both resets asserted
        core_rst_n        = 1'b0;
        cfg_rst_n         = 1'b0;
        s_axis_vtx_tdata  = '0;
        s_axis_vtx_tvalid = 1'b0;
        s_axis_vtx_tlast  = 1'b0;
        s_axis_vtx_tuser  = '0;
        m_axis_pix_tready = 1'b1;
        ring_in_data      = '0;
        ring_in_valid     = 1'b0;
        scan_en           = 1'b0;
        test_mode         = 1'b0;
        scan_in           = '0;

        // Both resets span several edges of both clocks, and are released
        // apart from any clock edge
        repeat (RESET_CYCLES) @(posedge cfg_clk);
        #(0.3);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        checking   = 1'b1;
        repeat (CHECK_CYCLES) @(posedge cfg_clk);
        checking = 1'b0;

        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_cycles[index] == 0) begin
                $display("known    %s", output_name[index]);
            end else begin
                $display("unknown  %s in %0d cycles, first at %.3f ns", output_name[index],
                         unknown_cycles[index], first_unknown[index]);
                failed++;
            end
        end
        if (failed != 0) begin
            $display("RESET X CHECK FAILED (%s): %0d of %0d outputs unknown after reset", label, failed, OUTPUTS);
        end else begin
            $display("RESET X CHECK PASSED (%s): %0d outputs known for %0d cfg_clk cycles after reset",
                     label, OUTPUTS, CHECK_CYCLES);
        end
        $finish;
    end

endmodule
