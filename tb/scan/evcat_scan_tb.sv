// Scan flush of the placed or routed netlist: a random stream through every chain
`timescale 1ns / 1ps

module evcat_scan_tb;
    localparam int CHAINS = 10;
    localparam time PERIOD = 40ns;

    int cycles = 3000;
    int window = 200;

    logic       core_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [9:0] scan_in = '0;
    wire  [9:0] scan_out;

    // Device
    // Every other input is held low: in shift the clock muxes select
    // core_clk and the reset synchronizers follow rst_n.
`ifdef SCAN_CHIP
    evcat_chip dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .lane_clk  (4'b0),
        .lane_data (16'b0),
        .lane_frame(4'b0),
        .tx_clk    (),
        .tx_data   (),
        .tx_frame  (),
        .host_clk  (1'b0),
        .rx_data   (4'b0),
        .rx_frame  (1'b0)
    );
`else
    evcat_quad dut (
        .lane_clk  (1'b0),
        .lane_data (4'b0),
        .lane_frame(1'b0),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .cfg_wr    (1'b0),
        .cfg_rd    (1'b0),
        .cfg_addr  (4'b0),
        .cfg_wdata (16'b0),
        .stat_rdata(),
        .evt_admit (),
        .evt_valid (),
        .evt_x     (),
        .evt_y     (),
        .evt_t     (),
        .evt_pol   (),
        .evt_corner(),
        .evt_flow_x(),
        .evt_flow_y()
    );
`endif

    always #(PERIOD / 2) core_clk = ~core_clk;

    // Stimulus and capture
    // Each chain gets its own xorshift stream. scan_in changes at the falling
    // edge, and scan_out is sampled just before the next rising edge, after
    // the lockup latch that may end a chain has opened.
    logic        sent[CHAINS][$];
    logic        seen[CHAINS][$];
    logic [31:0] state[CHAINS];

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e37_79b9 * (chain + 1);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                scan_in[chain] = state[chain][0];
                sent[chain].push_back(state[chain][0]);
            end
            #(PERIOD / 2 - 1ns);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
            end
        end
        check_chains();
        $finish;
    end

    // Chain check
    // A chain of n registers returns bit k of its stream in cycle k + n. We
    // look for the n at which scan_out repeats scan_in in every cycle from
    // there on, for at least the last window cycles.
    function automatic bit returns(int chain, int length);
        for (int cycle = length; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic check_chains();
        int failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length = -1;
            int known = 0;
            for (int candidate = 0; candidate <= cycles - window; candidate++) begin
                if (returns(chain, candidate)) begin
                    length = candidate;
                    break;
                end
            end
            if (length < 0) begin
                for (int cycle = 0; cycle < cycles; cycle++) begin
                    known += !$isunknown(seen[chain][cycle]);
                end
                $display("FAIL  chain %0d    the stream did not come back within %0d cycles, %0d known bits seen",
                         chain, cycles - window, known);
                failures++;
            end else begin
                $display("PASS  chain %0d    length %0d, %0d bits returned", chain, length, cycles - length);
            end
        end
        if (failures != 0) begin
            $display("SCAN FAIL %0d", failures);
            $error("%0d chains failed", failures);
        end else begin
            $display("SCAN PASS");
        end
    endtask
endmodule
