// Link PLLs, edge clocks, dividers and the reset sequence of each side's gearing.
module lane_clocking #(
    parameter int LOCK_WAIT_CYCLES = 1024,     // sequencer cycles of steady lock before a side starts
    parameter int PLL_RESET_CYCLES = 32800     // PLL reset width at the start of every sequence
) (
    input  logic ref_clk,          // 156.25 MHz
    input  logic rx_clk,           // forwarded clock, 78.125 MHz
    input  logic por_reset,        // asynchronous, restarts both sides
    input  logic rx_restart,       // asynchronous, restarts the receive side only

    output logic eclk_tx,
    output logic clk_lane,
    output logic lane_pll_locked,  // asynchronous
    output logic tx_gear_reset,
    output logic lane_reset,       // released in clk_lane

    output logic eclk_rx,
    output logic clk_rx,
    output logic rx_pll_locked,    // asynchronous
    output logic rx_gear_reset,
    output logic rx_reset          // released in clk_rx
);

    // SEQUENCER CLOCK

    // The sequencers run on the internal oscillator because both link clocks stop while their side
    // is restarted, and the receive clock can vanish altogether.
    logic clk_seq;

    OSCG #(.DIV(16)) oscillator (.OSC(clk_seq));

    // TRANSMIT PLL

    logic tx_pll_clkop, tx_pll_feedback, tx_pll_lock, tx_pll_reset, tx_stop, tx_ready;

    EHXPLLL #(
        .CLKI_DIV(4),
        .CLKFB_DIV(7),
        .CLKOP_DIV(2),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("INT_OP")
    ) tx_pll (
        .CLKI(ref_clk),
        .CLKFB(tx_pll_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(tx_pll_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(tx_pll_clkop),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(tx_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(tx_pll_feedback)
    );

    // TRANSMIT EDGE CLOCK AND DIVIDER

    // The bridge carries one edge clock to both left banks, so one divider serves all 20 pairs.
    logic tx_bridged;

    ECLKBRIDGECS tx_bridge (.CLK0(tx_pll_clkop), .CLK1(), .SEL(1'b0), .ECSOUT(tx_bridged));

    ECLKSYNCB tx_eclk_sync (.ECLKI(tx_bridged), .STOP(tx_stop), .ECLKO(eclk_tx));

    CLKDIVF #(.DIV("3.5")) tx_divider (
        .CLKI(eclk_tx),
        .RST(tx_gear_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_lane)
    );

    gearing_sequencer #(
        .LOCK_WAIT_CYCLES(LOCK_WAIT_CYCLES),
        .PLL_RESET_CYCLES(PLL_RESET_CYCLES)
    ) tx_sequencer (
        .clk_seq,
        .por_reset,
        .restart(1'b0),
        .pll_lock(tx_pll_lock),
        .pll_reset(tx_pll_reset),
        .eclk_stop(tx_stop),
        .gear_reset(tx_gear_reset),
        .ready(tx_ready)
    );

    reset_release lane_release (.clk(clk_lane), .ready(tx_ready), .reset(lane_reset));

    assign lane_pll_locked = tx_pll_lock;

    // RECEIVE PLL

    logic rx_pll_clkop, rx_pll_feedback, rx_pll_lock, rx_pll_reset, rx_stop, rx_ready;

    EHXPLLL #(
        .CLKI_DIV(2),
        .CLKFB_DIV(7),
        .CLKOP_DIV(2),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("INT_OP")
    ) rx_pll (
        .CLKI(rx_clk),
        .CLKFB(rx_pll_feedback),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(rx_pll_reset),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(rx_pll_clkop),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(rx_pll_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB(rx_pll_feedback)
    );

    // RECEIVE EDGE CLOCK AND DIVIDER

    logic rx_bridged;

    ECLKBRIDGECS rx_bridge (.CLK0(rx_pll_clkop), .CLK1(), .SEL(1'b0), .ECSOUT(rx_bridged));

    ECLKSYNCB rx_eclk_sync (.ECLKI(rx_bridged), .STOP(rx_stop), .ECLKO(eclk_rx));

    CLKDIVF #(.DIV("3.5")) rx_divider (
        .CLKI(eclk_rx),
        .RST(rx_gear_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_rx)
    );

    gearing_sequencer #(
        .LOCK_WAIT_CYCLES(LOCK_WAIT_CYCLES),
        .PLL_RESET_CYCLES(PLL_RESET_CYCLES)
    ) rx_sequencer (
        .clk_seq,
        .por_reset,
        .restart(rx_restart),
        .pll_lock(rx_pll_lock),
        .pll_reset(rx_pll_reset),
        .eclk_stop(rx_stop),
        .gear_reset(rx_gear_reset),
        .ready(rx_ready)
    );

    reset_release rx_release (.clk(clk_rx), .ready(rx_ready), .reset(rx_reset));

    assign rx_pll_locked = rx_pll_lock;

endmodule

// Reset sequence of one side: the PLL, then its edge clock, divider and gearing.
module gearing_sequencer #(
    parameter int LOCK_WAIT_CYCLES = 1024,
    parameter int PLL_RESET_CYCLES = 32800,
    parameter int STEP_CYCLES = 4
) (
    input  logic clk_seq,
    input  logic por_reset,    // asynchronous
    input  logic restart,      // asynchronous, from a register
    input  logic pll_lock,     // asynchronous
    output logic pll_reset,
    output logic eclk_stop,
    output logic gear_reset,
    output logic ready
);

    localparam int COUNT_LIMIT = (PLL_RESET_CYCLES > LOCK_WAIT_CYCLES) ? PLL_RESET_CYCLES : LOCK_WAIT_CYCLES;
    localparam int COUNT_BITS = $clog2(COUNT_LIMIT + STEP_CYCLES + 1);

    typedef enum logic [2:0] {
        PLL_RESET,    // PLL in reset, edge clock stopped, gearing in reset
        LOCK_WAIT,    // waiting for steady lock
        RELEASE,      // gearing out of reset while the edge clock is still stopped
        START,        // edge clock running, domain reset still held
        RUN,
        STOP          // edge clock stopped before the gearing goes back into reset
    } state_t;

    // REQUEST CAPTURE

    logic por_held = 1'b1;
    logic restart_held = 1'b1;  // an asynchronously set ECP5 flop always starts set
    logic [1:0] por_sync = 2'b11;
    logic [1:0] restart_sync = 2'b00;
    logic [1:0] lock_sync = 2'b00;
    logic sequence_reset;

    // Short request pulses from faster domains are caught by an asynchronous set and held until the
    // sequencer has seen them.
    always_ff @(posedge clk_seq or posedge por_reset)
        if (por_reset)
            por_held <= 1'b1;
        else if (por_sync[1])
            por_held <= 1'b0;

    always_ff @(posedge clk_seq or posedge restart)
        if (restart)
            restart_held <= 1'b1;
        else if (restart_sync[1])
            restart_held <= 1'b0;

    always_ff @(posedge clk_seq) begin
        por_sync <= {por_sync[0], por_held};
        restart_sync <= {restart_sync[0], restart_held};
        lock_sync <= {lock_sync[0], pll_lock};
    end

    assign sequence_reset = por_sync[1];

    // STATE MACHINE

    state_t state = PLL_RESET;
    logic [COUNT_BITS-1:0] count = '0;
    logic lock_lost;

    assign lock_lost = !lock_sync[1] || restart_sync[1];

    always_ff @(posedge clk_seq)
        if (sequence_reset) begin
            state <= PLL_RESET;
            count <= '0;
        end else begin
            count <= count + 1'b1;
            case (state)
                PLL_RESET:
                    if (count >= COUNT_BITS'(PLL_RESET_CYCLES)) begin
                        state <= LOCK_WAIT;
                        count <= '0;
                    end
                LOCK_WAIT:
                    if (lock_lost)
                        count <= '0;
                    else if (count >= COUNT_BITS'(LOCK_WAIT_CYCLES)) begin
                        state <= RELEASE;
                        count <= '0;
                    end
                RELEASE:
                    if (count >= COUNT_BITS'(STEP_CYCLES)) begin
                        state <= START;
                        count <= '0;
                    end
                START:
                    if (lock_lost) begin
                        state <= STOP;
                        count <= '0;
                    end else if (count >= COUNT_BITS'(STEP_CYCLES)) begin
                        state <= RUN;
                        count <= '0;
                    end
                RUN: begin
                    count <= '0;
                    if (lock_lost)
                        state <= STOP;
                end
                STOP:
                    if (count >= COUNT_BITS'(STEP_CYCLES)) begin
                        state <= PLL_RESET;
                        count <= '0;
                    end
                default: begin
                    state <= PLL_RESET;
                    count <= '0;
                end
            endcase
        end

    // OUTPUTS

    // These have no initial value on purpose. They take their reset value on the first sequencer
    // edge, and that edge is what resets the gearing and the domain logic in simulation.
    logic pll_reset_q, eclk_stop_q, gear_reset_q, ready_q;

    always_ff @(posedge clk_seq) begin
        pll_reset_q <= sequence_reset || state == PLL_RESET;
        eclk_stop_q <= sequence_reset || !(state == START || state == RUN);
        gear_reset_q <= sequence_reset || state == PLL_RESET || state == LOCK_WAIT;
        ready_q <= !sequence_reset && state == RUN;
    end

    assign pll_reset = pll_reset_q;
    assign eclk_stop = eclk_stop_q;
    assign gear_reset = gear_reset_q;
    assign ready = ready_q;

endmodule

// Domain reset, asserted at once and released on the third edge of the running domain clock.
module reset_release (
    input  logic clk,
    input  logic ready,     // asynchronous
    output logic reset
);

    logic [2:0] stages;

    always_ff @(posedge clk or negedge ready)
        if (!ready)
            stages <= 3'b000;
        else
            stages <= {stages[1:0], 1'b1};

    assign reset = !stages[2];

endmodule
