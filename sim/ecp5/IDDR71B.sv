`timescale 1ps / 1fs

// Behavioural model of the 7:1 input gearing, Q0 holding the first bit received.
module IDDR71B #(
    parameter GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q6,
    output logic Q5,
    output logic Q4,
    output logic Q3,
    output logic Q2,
    output logic Q1,
    output logic Q0
);

    // EYE
    // A testbench built with TB_EYE closes part of every bit: a sample taken less than
    // closed_ps after an edge of D reads a random value, as a sampler inside the jitter and
    // setup window would. The bench gives each instance its width by name, and without TB_EYE
    // every sample is exact.
`ifdef TB_EYE
    import "DPI-C" function real tb_eye_closed_ps(input string scope);
`endif

    realtime closed_ps = 0.0;
    realtime last_edge = -1.0e9;

`ifdef TB_EYE
    initial closed_ps = tb_eye_closed_ps($sformatf("%m"));
`endif

    // Edges, not a level list, so that Verilator schedules it as a process.
    always @(posedge D or negedge D)
        last_edge = $realtime;

    function automatic logic sampled(input logic value);
        if (closed_ps > 0.0 && $realtime - last_edge < closed_ps)
            return 1'($urandom);
        return value;
    endfunction

    // D is sampled on both ECLK edges. A word is complete every seventh edge; an ALIGNWD pulse
    // taken on SCLK makes the next word wait two more edges, so the boundary moves by two bits.
    logic [6:0] shifter = '0;
    logic [6:0] word_hold = '0;
    logic [6:0] word_out = '0;
    int edge_count = 0;
    logic align_pending = 1'b0;
    logic align_taken = 1'b0;
    logic bit_in;

    always @(posedge SCLK or posedge RST)
        if (RST)
            align_pending <= 1'b0;
        else if (ALIGNWD) begin
            if (align_pending)
                $error("IDDR71B %m: ALIGNWD pulse before the previous one took effect");
            align_pending <= 1'b1;
        end else if (align_taken)
            align_pending <= 1'b0;

    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST) begin
            edge_count <= 0;
            shifter <= '0;
            word_hold <= '0;
            align_taken <= 1'b0;
        end else begin
            bit_in = sampled(D);
            shifter <= {bit_in, shifter[6:1]};
            if (edge_count == 6) begin
                word_hold <= {bit_in, shifter[6:1]};
                if (align_pending && !align_taken) begin
                    edge_count <= -2;
                    align_taken <= 1'b1;
                end else
                    edge_count <= 0;
            end else
                edge_count <= edge_count + 1;
            if (!align_pending)
                align_taken <= 1'b0;
        end

    always @(posedge SCLK or posedge RST)
        if (RST)
            word_out <= '0;
        else
            word_out <= word_hold;

    assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = word_out;

endmodule
