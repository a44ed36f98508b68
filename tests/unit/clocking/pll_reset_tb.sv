`timescale 1ps / 1fs

// PLL reset width of the clocking as built, at the fastest, nominal and slowest sequencer clock.
module pll_reset_tb;

    localparam real FASTEST_MHZ = 32.79;
    localparam real NOMINAL_MHZ = 310.0 / 16.0;
    localparam real SLOWEST_MHZ = 11.45;
    localparam real MINIMUM_PS = 1.0e9;          // assumed minimum PLL reset, 1 ms

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // FORWARDED CLOCK

    // 1100011 every 12.8 ns, the rising edge at bit 5
    localparam real BIT_PS = 12800.0 / 7.0;

    logic rx_clk = 1'b0;

    initial
        forever begin
            #(5.0 * BIT_PS) rx_clk = 1'b1;
            #(4.0 * BIT_PS) rx_clk = 1'b0;
        end

    // CLOCKING AS BUILT

    logic fast_restart = 1'b0, nominal_restart = 1'b0, slow_restart = 1'b0;

    lane_clocking fast (
        .ref_clk(1'b0), .rx_clk, .por_reset(1'b0), .rx_restart(fast_restart),
        .eclk_tx(), .clk_lane(), .lane_pll_locked(), .tx_gear_reset(), .lane_reset(),
        .eclk_rx(), .clk_rx(), .rx_pll_locked(), .rx_gear_reset(), .rx_reset()
    );

    lane_clocking nominal (
        .ref_clk(1'b0), .rx_clk, .por_reset(1'b0), .rx_restart(nominal_restart),
        .eclk_tx(), .clk_lane(), .lane_pll_locked(), .tx_gear_reset(), .lane_reset(),
        .eclk_rx(), .clk_rx(), .rx_pll_locked(), .rx_gear_reset(), .rx_reset()
    );

    lane_clocking slow (
        .ref_clk(1'b0), .rx_clk, .por_reset(1'b0), .rx_restart(slow_restart),
        .eclk_tx(), .clk_lane(), .lane_pll_locked(), .tx_gear_reset(), .lane_reset(),
        .eclk_rx(), .clk_rx(), .rx_pll_locked(), .rx_gear_reset(), .rx_reset()
    );

    defparam fast.oscillator.MODEL_MHZ = FASTEST_MHZ;
    defparam nominal.oscillator.MODEL_MHZ = NOMINAL_MHZ;
    defparam slow.oscillator.MODEL_MHZ = SLOWEST_MHZ;

    // A planted build shortens the reset to that of release 2.0, which the checks must catch.
`ifdef PLANT_SHORT_RESET
    defparam fast.PLL_RESET_CYCLES = 32768;
    defparam nominal.PLL_RESET_CYCLES = 32768;
    defparam slow.PLL_RESET_CYCLES = 32768;
`endif

    // WIDTHS

    // Each pulse of the receive PLL's RST, from its rise to its fall.
    realtime fast_rise, nominal_rise, slow_rise;
    realtime fast_widths [$];
    realtime nominal_widths [$];
    realtime slow_widths [$];

    always @(fast.rx_pll_reset)
        if (fast.rx_pll_reset === 1'b1)
            fast_rise = $realtime;
        else if (fast.rx_pll_reset === 1'b0 && fast_rise > 0)
            fast_widths.push_back($realtime - fast_rise);

    always @(nominal.rx_pll_reset)
        if (nominal.rx_pll_reset === 1'b1)
            nominal_rise = $realtime;
        else if (nominal.rx_pll_reset === 1'b0 && nominal_rise > 0)
            nominal_widths.push_back($realtime - nominal_rise);

    always @(slow.rx_pll_reset)
        if (slow.rx_pll_reset === 1'b1)
            slow_rise = $realtime;
        else if (slow.rx_pll_reset === 1'b0 && slow_rise > 0)
            slow_widths.push_back($realtime - slow_rise);

    // A restart from a register, once the side runs.
    initial begin
        fork
            begin
                wait (fast.rx_reset === 1'b0);
                #100000 fast_restart = 1'b1;
                #20000 fast_restart = 1'b0;
            end
            begin
                wait (nominal.rx_reset === 1'b0);
                #100000 nominal_restart = 1'b1;
                #20000 nominal_restart = 1'b0;
            end
            begin
                wait (slow.rx_reset === 1'b0);
                #100000 slow_restart = 1'b1;
                #20000 slow_restart = 1'b0;
            end
        join
    end

    initial begin
        realtime fast_period, nominal_period, slow_period, expected_fast, expected_nominal, expected_slow;
        int cycles;
        while (fast_widths.size() < 2 || nominal_widths.size() < 2 || slow_widths.size() < 2)
            #(1.0e6);
        cycles = fast.PLL_RESET_CYCLES;
        fast_period = 1.0e6 / FASTEST_MHZ;
        nominal_period = 1.0e6 / NOMINAL_MHZ;
        expected_fast = (cycles + 1) * fast_period;
        expected_nominal = (cycles + 1) * nominal_period;
        slow_period = 1.0e6 / SLOWEST_MHZ;
        expected_slow = (cycles + 1) * slow_period;

        $display("PLL_RESET_CYCLES %0d", cycles);
        $display("fastest %.2f MHz: %.4f ms after power-up, %.4f ms after a restart", FASTEST_MHZ,
                 fast_widths[0] / 1.0e9, fast_widths[1] / 1.0e9);
        $display("nominal %.3f MHz: %.4f ms after power-up, %.4f ms after a restart", NOMINAL_MHZ,
                 nominal_widths[0] / 1.0e9, nominal_widths[1] / 1.0e9);
        $display("slowest %.2f MHz: %.4f ms after power-up, %.4f ms after a restart", SLOWEST_MHZ,
                 slow_widths[0] / 1.0e9, slow_widths[1] / 1.0e9);

        // The model's half period is rounded to 1 fs, which adds up to 0.1 ns over the reset.
        check(fast_widths[1] > expected_fast - 100.0 && fast_widths[1] < expected_fast + 100.0,
              $sformatf("restart lasts PLL_RESET_CYCLES + 1 cycles at the fastest clock (%.1f ns)", fast_widths[1] / 1.0e3));
        check(nominal_widths[1] > expected_nominal - 100.0 && nominal_widths[1] < expected_nominal + 100.0,
              $sformatf("restart lasts PLL_RESET_CYCLES + 1 cycles at the nominal clock (%.1f ns)", nominal_widths[1] / 1.0e3));
        check(slow_widths[1] > expected_slow - 100.0 && slow_widths[1] < expected_slow + 100.0,
              $sformatf("restart lasts PLL_RESET_CYCLES + 1 cycles at the slowest clock (%.1f ns)", slow_widths[1] / 1.0e3));
        check(fast_widths[0] >= MINIMUM_PS && fast_widths[1] >= MINIMUM_PS,
              "PLL reset at least 1 ms at the fastest sequencer clock, after power-up and after a restart");
        check(nominal_widths[0] >= fast_widths[0] && nominal_widths[1] >= fast_widths[1]
              && slow_widths[0] >= nominal_widths[0] && slow_widths[1] >= nominal_widths[1],
              "PLL reset longer at the slower clocks");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(20.0e9);
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
