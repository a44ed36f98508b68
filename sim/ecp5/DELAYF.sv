`timescale 1ps / 1fs

// Behavioural model of the dynamic input delay with its limit flag.
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter int DEL_VALUE = 0,
    parameter real MODEL_STEP_PS = 25.0     // model only, not a datasheet figure
) (
    input  logic A,
    input  logic LOADN,
    input  logic MOVE,
    input  logic DIRECTION,
    output logic Z,
    output logic CFLAG
);

    localparam int LAST_TAP = 127;

    int tap = DEL_VALUE;

    initial begin
        Z = 1'b0;
        if (DEL_MODE != "USER_DEFINED")
            $error("DELAYF: DEL_MODE \"%s\" is not modelled", DEL_MODE);
    end

    // LOADN low returns to DEL_VALUE. A rising edge of MOVE steps one tap, up for DIRECTION low
    // and down for DIRECTION high, and stops at either end.
    always @(negedge LOADN or posedge MOVE)
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && tap < LAST_TAP)
            tap <= tap + 1;
        else if (DIRECTION && tap > 0)
            tap <= tap - 1;

    always @(DIRECTION)
        if (MOVE)
            $error("DELAYF %m: DIRECTION changed while MOVE was high");

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

    // DELAY LINE

    // Each input change is queued with its own due time, so pulses shorter than the delay pass
    // through as on the real line.
    realtime due [$];
    logic level [$];
    event queued;

    always @(A) begin
        due.push_back($realtime + tap * MODEL_STEP_PS);
        level.push_back(A);
        -> queued;
    end

    initial
        forever begin
            if (due.size() == 0)
                @(queued);
            // A load from a long delay leaves changes queued behind ones that are due later. They
            // come out at once in their turn, because a negative wait stops Verilator.
            if (due[0] > $realtime)
                #(due[0] - $realtime);
            Z = level[0];
            void'(due.pop_front());
            void'(level.pop_front());
        end

endmodule
