// ---------------------------------------------------------------------------
// fakeram7_256x256.sv   Behavioural model of the 256x256 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_256x256 (
    input  logic          clk,
    input  logic          ce_in,
    input  logic          we_in,
    input  logic [7:0]    addr_in,
    input  logic [255:0]  wd_in,
    output logic [255:0]  rd_out
);

    logic [255:0] mem [256];

    // Read fault, off unless +fakeram7_256x256_fault=WORD:BIT:VALUE is given.
    // A read of that word in every instance returns that bit at VALUE. The
    // stored word and the read data of a write cycle are left intact, as a
    // write senses no cell, so only a true read shows the fault.
    int fault_word  = -1;
    int fault_bit   = 0;
    int fault_value = 0;

    // Stuck cell, off unless +fakeram7_256x256_stuck=WORD:BIT:VALUE is given.
    // That cell of every instance holds VALUE whatever is written, so every
    // read of the word, the read data of a write cycle included, shows it.
    int stuck_word  = -1;
    int stuck_bit   = 0;
    int stuck_value = 0;

    initial begin
        string setting;
        if ($value$plusargs("fakeram7_256x256_fault=%s", setting)) begin
            if ($sscanf(setting, "%d:%d:%d", fault_word, fault_bit, fault_value) != 3
                || fault_word < 0 || fault_word >= 256 || fault_bit < 0 || fault_bit >= 256) begin
                $error("fakeram7_256x256: +fakeram7_256x256_fault=%s is not WORD:BIT:VALUE within the macro", setting);
                fault_word = -1;
            end
        end
        if ($value$plusargs("fakeram7_256x256_stuck=%s", setting)) begin
            if ($sscanf(setting, "%d:%d:%d", stuck_word, stuck_bit, stuck_value) != 3
                || stuck_word < 0 || stuck_word >= 256 || stuck_bit < 0 || stuck_bit >= 256
                || stuck_value < 0 || stuck_value > 1) begin
                $error("fakeram7_256x256: +fakeram7_256x256_stuck=%s is not WORD:BIT:VALUE within the macro", setting);
                stuck_word = -1;
            end
        end
    end

    // read returns the word held before a write to the same address
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (!we_in && int'(addr_in) == fault_word) begin
                rd_out[fault_bit] <= fault_value[0];
            end
            if (int'(addr_in) == stuck_word) begin
                rd_out[stuck_bit] <= stuck_value[0];
            end
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (int'(addr_in) == stuck_word) begin
                    mem[addr_in][stuck_bit] <= stuck_value[0];
                end
            end
        end
    end

endmodule
