// On-wire charge logic

module psfp_eco_charge (
    input  logic [15:0] length,
    input  logic        desc,
    input  logic        on_wire0,
    input  logic        on_wire1,
    input  logic        bank,
    output logic [15:0] charge
);

    logic        on_wire;
    logic [16:0] on_wire_length;

    assign on_wire        = bank ? on_wire1 : on_wire0;
    assign on_wire_length = {1'b0, length} + 17'd20;

    // Saturate at the largest length
    always_comb begin
        if (!(desc && on_wire)) begin
            charge = length;
        end else if (on_wire_length[16]) begin
            charge = 16'hffff;
        end else begin
            charge = on_wire_length[15:0];
        end
    end

endmodule
