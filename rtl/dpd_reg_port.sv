// ---------------------------------------------------------------------------
// dpd_reg_port.sv   Four-phase register port crossing to dsp_clk
// ---------------------------------------------------------------------------

module dpd_reg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst,
    input  logic        dsp_rst_in_cfg,

    input  logic        dsp_clk,
    input  logic        dsp_rst,
    input  logic        cfg_rst_in_dsp,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:2] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access_start,
    output logic        access_we,
    output logic [15:2] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_busy,
    input  logic        access_done,
    input  logic [31:0] access_rdata,

    input  logic        reset_seen_clear,
    output logic        dsp_reset_seen
);

    // -----------------------------------------------------------------------
    // Pin registers (cfg_clk)
    // -----------------------------------------------------------------------
    // The request pin register survives a cfg reset alone, so that an access
    // already performed in the dsp domain is acknowledged after the release
    // instead of being seen as a new request.

    logic        request_pin;
    logic        write_pin;
    logic [15:2] address_pin;
    logic [31:0] wdata_pin;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst && dsp_rst_in_cfg) begin
            request_pin <= 1'b0;
        end else begin
            request_pin <= reg_req;
        end
    end

    always_ff @(posedge cfg_clk) begin
        write_pin   <= reg_we;
        address_pin <= reg_addr;
        wdata_pin   <= reg_wdata;
    end

    // Write flag, address and data are held by the protocol while the
    // request is high, and the access sequencer takes them on access_start.
    assign access_we    = write_pin;
    assign access_addr  = address_pin;
    assign access_wdata = wdata_pin;

    // -----------------------------------------------------------------------
    // Handshake (dsp_clk)
    // -----------------------------------------------------------------------
    // Only a reset of both domains clears this state. A dsp reset alone cuts
    // the access sequencer, which then starts the same request again.

    logic        request_sync;
    logic        acknowledge;
    logic        withdrawn;
    logic [31:0] read_data;
    logic        handshake_clear;
    logic        access_accepted;

    dpd_sync2 u_request_sync (
        .clk (dsp_clk),
        .d   (request_pin),
        .q   (request_sync)
    );

    assign handshake_clear = dsp_rst && cfg_rst_in_dsp;

    assign access_start = request_sync && !acknowledge && !access_busy
                       && !dsp_rst && !cfg_rst_in_dsp;

    // A request dropped and raised again while an access was running gets
    // its own access, so the old result is discarded.
    assign access_accepted = access_done && request_sync && !withdrawn && !dsp_rst;

    always_ff @(posedge dsp_clk) begin
        if (handshake_clear) begin
            acknowledge <= 1'b0;
            withdrawn   <= 1'b0;
        end else begin
            if (!request_sync) begin
                acknowledge <= 1'b0;
            end else if (access_accepted) begin
                acknowledge <= 1'b1;
            end
            if (access_start) begin
                withdrawn <= 1'b0;
            end else if (!request_sync && access_busy) begin
                withdrawn <= 1'b1;
            end
        end
    end

    always_ff @(posedge dsp_clk) begin
        if (handshake_clear) begin
            read_data <= '0;
        end else if (access_accepted) begin
            read_data <= access_rdata;
        end
    end

    // -----------------------------------------------------------------------
    // Acknowledge and read data (cfg_clk)
    // -----------------------------------------------------------------------
    // read_data is stable for as long as the synchronized acknowledge is high.
    //
    // A reset of one domain alone keeps the dsp-side acknowledge, which then
    // drains back through the synchronizer after the release. ack_armed lets
    // reg_ack rise only for the request at the pin register: it is set while
    // that request is high and the synchronized acknowledge is low, so the
    // acknowledge that follows arrived after the request rose, and it is
    // cleared when the request falls or when reg_ack rises, so a transfer is
    // acknowledged once. Like the request pin register, it survives a reset
    // of one domain alone and is cleared by a reset of both. Once high,
    // reg_ack stays high while the synchronized acknowledge does.

    logic ack_sync;
    logic ack_armed;
    logic ack_allowed;
    logic ack_rise;

    dpd_sync2 u_ack_sync (
        .clk (cfg_clk),
        .d   (acknowledge),
        .q   (ack_sync)
    );

    assign ack_allowed = ack_sync && !dsp_rst_in_cfg && (ack_armed || reg_ack);
    assign ack_rise    = !cfg_rst && ack_allowed && !reg_ack;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst && dsp_rst_in_cfg) begin
            ack_armed <= 1'b0;
        end else if (!request_pin || ack_rise) begin
            ack_armed <= 1'b0;
        end else if (!ack_sync) begin
            ack_armed <= 1'b1;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack   <= ack_allowed;
            reg_rdata <= ack_allowed ? read_data : '0;
        end
    end

    // -----------------------------------------------------------------------
    // dsp reset record
    // -----------------------------------------------------------------------
    // No reset clears this flag: every dsp reset sets it, and only a write of
    // one to STATUS bit 0 clears it.

    // A STATUS write that was pending while a dsp reset ran is performed
    // after the release, and must not clear the record of that reset.

    logic request_met_reset;

    always_ff @(posedge dsp_clk) begin
        if (handshake_clear) begin
            request_met_reset <= 1'b0;
        end else if (!request_sync) begin
            request_met_reset <= 1'b0;
        end else if (dsp_rst && !acknowledge) begin
            request_met_reset <= 1'b1;
        end
    end

    always_ff @(posedge dsp_clk) begin
        if (dsp_rst) begin
            dsp_reset_seen <= 1'b1;
        end else if (reset_seen_clear && !request_met_reset) begin
            dsp_reset_seen <= 1'b0;
        end
    end

endmodule
