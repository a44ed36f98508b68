`timescale 1ps / 1fs

// Behavioural model of the ECP5 internal oscillator at its nominal frequency.
module OSCG #(
    parameter int DIV = 128,
    parameter real MODEL_MHZ = 0.0     // model only, a frequency of its own instead of the nominal
) (
    output logic OSC
);

    localparam real HALF_PERIOD_PS = MODEL_MHZ > 0.0 ? 1.0e6 / MODEL_MHZ / 2.0 : 1.0e6 * DIV / 310.0 / 2.0;

    initial begin
        if (DIV < 2 || DIV > 128)
            $error("OSCG: DIV %0d is outside 2 to 128", DIV);
        OSC = 1'b0;
        forever #(HALF_PERIOD_PS) OSC = !OSC;
    end

endmodule
