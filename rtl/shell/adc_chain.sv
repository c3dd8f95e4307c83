// ADC chain

module adc_chain
    import shell_pkg::*;
(
    input  logic        adc_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        adc_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic [11:0] adc_data,

    input  logic        core_clk,
    // The core reset is also sampled as a status level elsewhere in the shell
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_off SYNCASYNCNET */
    input  logic        bus_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  iq_coeffs_t  coeffs,
    input  logic        coeffs_toggle,
    output logic        chain_valid,
    output logic [47:0] chain_word,
    input  logic        chain_ready,
    output logic        chain_fault,

    output logic        in_reset,
    output logic        overflow
);

    logic        write_rst_n, read_rst_n;
    logic        adc_up_at_core, bus_up_at_core, read_clear, coeffs_clear;
    logic        word_valid;
    logic [47:0] word;
    logic        fifo_full, fifo_empty, fifo_read;
    logic [47:0] fifo_data;
    logic        overflow_adc;
    logic        toggle_sync, toggle_seen, loaded;
    iq_coeffs_t  coeffs_core;
    logic        in_ready;

    // Resets
    // The write side takes both resets, because only synchronizers read it
    // and the ADC clock may have stopped. The read side takes the core reset,
    // and the ADC and bus resets reach it as synchronized levels that clear it
    // on a core clock edge, because the core reads it and takes neither.
    reset_sync write_reset (.clk(adc_clk),  .arst_n(adc_rst_n & core_rst_n), .rst_n(write_rst_n));
    reset_sync read_reset  (.clk(core_clk), .arst_n(core_rst_n), .rst_n(read_rst_n));

    sync_bits #(.WIDTH(2)) sync_resets (
        .clk(core_clk), .rst_n(read_rst_n), .d({bus_rst_n, adc_rst_n}), .q({bus_up_at_core, adc_up_at_core})
    );

    assign read_clear   = !adc_up_at_core;
    assign coeffs_clear = !adc_up_at_core || !bus_up_at_core;

    adc_capture capture (
        .adc_clk, .rst_n(write_rst_n), .adc_data, .word_valid, .word
    );

    // Flag words lost to a full FIFO
    always_ff @(posedge adc_clk or negedge write_rst_n) begin
        if (!write_rst_n)                  overflow_adc <= 1'b0;
        else if (word_valid && fifo_full)  overflow_adc <= 1'b1;
    end

    // Leave the fill levels open, nothing here needs them
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(48), .DEPTH(512)) fifo (
        .wr_clk(adc_clk), .wr_rst_n(write_rst_n), .wr_clear(1'b0),
        .wr_en(word_valid), .wr_data(word), .wr_full(fifo_full), .wr_level(),
        .rd_clk(core_clk), .rd_rst_n(read_rst_n), .rd_clear(read_clear),
        .rd_en(fifo_read), .rd_data(fifo_data), .rd_empty(fifo_empty), .rd_level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Copy coefficients after every update and after a reset on either side
    sync_bits sync_coeffs (
        .clk(core_clk), .rst_n(read_rst_n), .d(coeffs_toggle), .q(toggle_sync)
    );

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            toggle_seen <= 1'b0;
            loaded      <= 1'b0;
            coeffs_core <= IQ_COEFFS_DEFAULT;
        end else if (coeffs_clear) begin
            toggle_seen <= toggle_sync;
            loaded      <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            loaded      <= 1'b1;
            if (!loaded || toggle_sync != toggle_seen) coeffs_core <= coeffs;
        end
    end

    // Correct two samples per clock
    iq_correct correct (
        .clk(core_clk), .rst_n(read_rst_n), .clear(read_clear), .coeffs(coeffs_core),
        .in_valid(!fifo_empty && loaded), .in_word(fifo_data), .in_ready,
        .out_valid(chain_valid), .out_word(chain_word), .out_ready(chain_ready)
    );

    assign fifo_read = in_ready && loaded;

    // Report the fault from a flop, one clock after the read side clears.
    // A LUT here would have to share a slice with the core flop that takes
    // it, which the fixed shell placement cannot give. The same flop feeds
    // the bus synchronizer.
    assign chain_fault = in_reset;

    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) in_reset <= 1'b1;
        else             in_reset <= read_clear;
    end

    sync_bits sync_overflow (
        .clk(core_clk), .rst_n(read_rst_n), .d(overflow_adc), .q(overflow)
    );

endmodule
