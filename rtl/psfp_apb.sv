// APB completer

module psfp_apb (
    input  logic        apb_clk,
    input  logic        apb_rst_n,
    input  logic        scan_en,

    // APB4
    input  logic        apb_psel,
    // The response is registered after a select, so it always meets the access
    // phase and PENABLE is not needed. Address bits 1:0 select no byte.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Request to the core, held until acknowledged
    output logic        request,
    output logic        request_tag,
    output logic [15:2] request_addr,
    output logic [31:0] request_wdata,
    output logic [3:0]  request_strb,
    output logic        request_write,

    // Acknowledge from the core
    input  logic        ack,
    input  logic        ack_tag,
    input  logic [31:0] ack_rdata,
    input  logic        ack_err,
    input  logic        core_running
);

    typedef enum logic [1:0] {
        WAIT_IDLE,
        IDLE,
        BUSY,
        DONE
    } state_t;

    state_t state;

    // Synchronize the acknowledge and the core's reset state
    logic ack_seen;
    logic ack_tag_seen;
    logic running_seen;

    // The acknowledge starts high, so the first request waits for a real low from the core
    psfp_sync #(
        .WIDTH       (3),
        .RESET_VALUE (3'b100)
    ) u_ack_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     ({ack, ack_tag, core_running}),
        .q     ({ack_seen, ack_tag_seen, running_seen})
    );

    logic start;
    logic matched;

    assign start   = state == IDLE && apb_psel;
    assign matched = state == BUSY && ack_seen && ack_tag_seen == request_tag;

    // Hold the transfer for the core
    logic hold_clk;

    psfp_clock_gate u_hold_gate (
        .clk         (apb_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        request_addr  <= apb_paddr[15:2];
        request_wdata <= apb_pwdata;
        request_strb  <= apb_pstrb;
        request_write <= apb_pwrite;
    end

    // Four-phase handshake
    // The tag is always the opposite of the core's last one. An access that the core
    // took before an APB reset then can never complete the next transfer.
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            state       <= WAIT_IDLE;
            request     <= 1'b0;
            request_tag <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            case (state)
                WAIT_IDLE: begin
                    request_tag <= !ack_tag_seen;
                    if (!ack_seen) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    request_tag <= !ack_tag_seen;
                    if (start && running_seen) begin
                        request_tag <= request_tag;
                        request     <= 1'b1;
                        state       <= BUSY;
                    end else if (start) begin
                        // Answer here while the core is held in reset
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state       <= DONE;
                    end
                end
                BUSY: begin
                    if (matched) begin
                        apb_pready  <= 1'b1;
                        apb_pslverr <= ack_err;
                        state       <= DONE;
                    end else if (!running_seen) begin
                        // The core went into reset before it answered, so the transfer has no effect
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state       <= DONE;
                    end
                end
                default: begin
                    apb_pready  <= 1'b0;
                    apb_pslverr <= 1'b0;
                    request     <= 1'b0;
                    state       <= WAIT_IDLE;
                end
            endcase
        end
    end

    // Read data, which PREADY qualifies
    always_ff @(posedge apb_clk) begin
        if (start) begin
            apb_prdata <= '0;
        end else if (matched) begin
            apb_prdata <= ack_rdata;
        end
    end

endmodule
