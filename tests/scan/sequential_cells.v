// The kit's sequential models are built on user-defined primitives, which
// the shift simulation cannot read, so these follow the function of each
// Liberty cell instead. The netlist is mapped to the RVT names first.

module SDFHx1_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx2_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx3_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx4_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module DFFHQNx1_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= ~D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire CLK
);

    always @(posedge CLK)
        QN <= ~D;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
    output reg QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;

endmodule

module DLLx1_ASAP7_75t_R (
    output reg Q,
    input  wire D,
    input  wire CLK
);

    // transparent while the clock is low
    always @(CLK or D)
        if (!CLK)
            Q <= D;

endmodule

module DLLx2_ASAP7_75t_R (
    output reg Q,
    input  wire D,
    input  wire CLK
);

    // transparent while the clock is low
    always @(CLK or D)
        if (!CLK)
            Q <= D;

endmodule

module DLLx3_ASAP7_75t_R (
    output reg Q,
    input  wire D,
    input  wire CLK
);

    // transparent while the clock is low
    always @(CLK or D)
        if (!CLK)
            Q <= D;

endmodule
