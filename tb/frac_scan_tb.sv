// ----------------------------------------------------------------------
// frac_scan_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frac_scan_tb;

    localparam int CHAINS     = 48;
    localparam int CFG_CHAIN  = CHAINS - 1;
    localparam int MAX_LENGTH = 500;
    localparam int SHIFTS     = MAX_LENGTH + 100;
    localparam int STEPS      = SHIFTS * 4 / 3 + 1;

    // ==================================================================
    // Ports
    // ==================================================================

    logic              core_clk = 1'b0;
    logic              cfg_clk;
    logic              cfg_pulse = 1'b0;
    logic              core_rst_n;
    logic              cfg_rst_n;
    logic [127:0]      s_axis_vtx_tdata;
    logic              s_axis_vtx_tvalid;
    logic              s_axis_vtx_tready;
    logic              s_axis_vtx_tlast;
    logic [17:0]       s_axis_vtx_tuser;
    logic [19:0]       m_axis_pix_tdata;
    logic              m_axis_pix_tvalid;
    logic              m_axis_pix_tready;
    logic              m_axis_pix_tlast;
    logic [17:0]       m_axis_pix_tuser;
    logic [7:0]        ring_in_data;
    logic              ring_in_valid;
    logic [7:0]        ring_out_data;
    logic              ring_out_valid;
    logic              scan_en;
    logic              test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    frac_slice dut (.*);

    // Both clocks shift at 100 MHz, in phase. cfg_clk skips every fourth
    // pulse, so that a flop on the wrong clock shifts a different number
    // of times from the rest of its chain and the chain misses.
    always #5 core_clk = ~core_clk;

    assign cfg_clk = core_clk & cfg_pulse;

    // ==================================================================
    // Chain report
    // ==================================================================

    int length [CHAINS];

    // A row holds chain, clock, flops and end flops, and the header does
    // not parse as one
    task automatic read_chains(input string path, output int problems);
        int    handle;
        int    chain;
        int    flops;
        int    found;
        string line;
        string clock_name;
        string expected_clock;
        problems = 0;
        found    = 0;
        foreach (length[chain_index]) begin
            length[chain_index] = 0;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("SCAN CHECK FAILED: cannot open chain report %s", path);
            problems = 1;
            return;
        end
        while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "%d %s %d", chain, clock_name, flops) != 3) begin
                continue;
            end
            if (chain < 0 || chain >= CHAINS || length[chain] != 0) begin
                $display("miss  chain report row for chain %0d is out of range or repeated", chain);
                problems++;
                continue;
            end
            expected_clock = "core_clk";
            if (chain == CFG_CHAIN) begin
                expected_clock = "cfg_clk";
            end
            if (clock_name != expected_clock) begin
                $display("miss  chain %0d is on %s", chain, clock_name);
                problems++;
            end
            if (flops < 1 || flops > MAX_LENGTH) begin
                $display("miss  chain %0d holds %0d flops, limit %0d", chain, flops, MAX_LENGTH);
                problems++;
            end
            length[chain] = flops;
            found++;
        end
        $fclose(handle);
        if (found != CHAINS) begin
            $display("miss  chain report has %0d of %0d chains", found, CHAINS);
            problems++;
        end
    endtask

    // ==================================================================
    // Shift
    // ==================================================================

    // Counted in edges of the chain's own clock: applied[c][k] is on
    // scan_in at edge k, captured[c][k] is read from scan_out after it
    logic [SHIFTS:1] applied  [CHAINS];
    logic [SHIFTS:1] captured [CHAINS];

    // Bits that disagree with a chain of the given length and inversion
    function automatic int errors(int chain, int flops, bit inverting);
        int count = 0;
        for (int edge_index = flops; edge_index <= SHIFTS; edge_index++) begin
            if (captured[chain][edge_index] !== (applied[chain][edge_index - flops + 1] ^ inverting)) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        string report_path;
        int    problems;
        int    missed;
        int    flops;
        int    mismatches;
        int    seed;
        int    edges [CHAINS];
        bit    stepped [CHAINS];
        bit    inverting;

        if (!$value$plusargs("chains=%s", report_path)) begin
            report_path = "build/frac_slice/place/scan_chains.rpt";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        read_chains(report_path, problems);

        // Every input known, resets pulsed once
        core_rst_n        = 1'b0;
        cfg_rst_n         = 1'b0;
        s_axis_vtx_tdata  = '0;
        s_axis_vtx_tvalid = 1'b0;
        s_axis_vtx_tlast  = 1'b0;
        s_axis_vtx_tuser  = '0;
        m_axis_pix_tready = 1'b0;
        ring_in_data      = '0;
        ring_in_valid     = 1'b0;
        scan_en           = 1'b1;
        test_mode         = 1'b1;
        scan_in           = '0;
        cfg_pulse         = 1'b1;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        repeat (2) @(negedge core_clk);

        // Drive on the falling edge, read just before the next one
        foreach (edges[chain]) begin
            edges[chain] = 0;
        end
        for (int step = 0; step < STEPS; step++) begin
            cfg_pulse = (step % 4 != 3);
            for (int chain = 0; chain < CHAINS; chain++) begin
                stepped[chain] = (chain != CFG_CHAIN || cfg_pulse) && edges[chain] < SHIFTS;
                if (stepped[chain]) begin
                    edges[chain]++;
                    applied[chain][edges[chain]] = $urandom_range(1, 0);
                    scan_in[chain] = applied[chain][edges[chain]];
                end else begin
                    scan_in[chain] = $urandom_range(1, 0);
                end
            end
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (stepped[chain]) begin
                    captured[chain][edges[chain]] = scan_out[chain];
                end
            end
        end

        // A bit on scan_in comes out after as many edges as the chain has
        // flops, inverted once per flop because SDFH has only QN
        missed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            flops      = length[chain];
            inverting  = flops[0];
            mismatches = (flops > 0) ? errors(chain, flops, inverting) : SHIFTS;
            $display("chain %2d  %-8s  %3d flops  %-13s  %3d bits compared  %3d mismatches",
                     chain, (chain == CFG_CHAIN) ? "cfg_clk" : "core_clk", flops,
                     inverting ? "inverting" : "non-inverting", SHIFTS - flops + 1, mismatches);
            if (mismatches != 0) begin
                missed++;
                for (int guess = 1; guess <= MAX_LENGTH; guess++) begin
                    for (int polarity = 0; polarity < 2; polarity++) begin
                        if (errors(chain, guess, polarity[0]) == 0) begin
                            $display("miss  chain %0d behaves as %0d flops, %s", chain, guess,
                                     polarity ? "inverting" : "non-inverting");
                        end
                    end
                end
            end
        end

        if (problems != 0 || missed != 0) begin
            $display("SCAN CHECK FAILED: %0d of %0d chains missed, %0d problems in the chain report",
                     missed, CHAINS, problems);
        end else begin
            $display("SCAN CHECK PASSED: %0d chains, %0d shifts each", CHAINS, SHIFTS);
        end
        $finish;
    end

endmodule
