// ADC chain

module adc_chain
    import shell_pkg::*;
(
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [11:0] adc_data,

    input  logic        core_clk,
    // The core reset is also sampled as a status level elsewhere in the shell
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        bus_rst_n,
    input  iq_coeffs_t  coeffs,
    input  logic        coeffs_toggle,
    output logic        chain_valid,
    output logic [47:0] chain_word,
    input  logic        chain_ready,
    output logic        chain_fault,

    output logic        in_reset,
    output logic        overflow
);

    logic        write_rst_n, read_rst_n, coeffs_rst_n;
    logic        word_valid;
    logic [47:0] word;
    logic        fifo_full, fifo_empty, fifo_read;
    logic [47:0] fifo_data;
    logic        overflow_adc;
    logic        toggle_sync, toggle_seen, loaded;
    iq_coeffs_t  coeffs_core;
    logic        in_ready;

    // Reset both FIFO sides together
    reset_sync write_reset (.clk(adc_clk),  .arst_n(adc_rst_n & core_rst_n), .rst_n(write_rst_n));
    reset_sync read_reset  (.clk(core_clk), .arst_n(adc_rst_n & core_rst_n), .rst_n(read_rst_n));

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
        .wr_clk(adc_clk), .wr_rst_n(write_rst_n),
        .wr_en(word_valid), .wr_data(word), .wr_full(fifo_full), .wr_level(),
        .rd_clk(core_clk), .rd_rst_n(read_rst_n),
        .rd_en(fifo_read), .rd_data(fifo_data), .rd_empty(fifo_empty), .rd_level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Copy coefficients after every update and after a reset on either side
    reset_sync coeffs_reset (.clk(core_clk), .arst_n(adc_rst_n & core_rst_n & bus_rst_n), .rst_n(coeffs_rst_n));

    sync_bits sync_coeffs (
        .clk(core_clk), .rst_n(coeffs_rst_n), .d(coeffs_toggle), .q(toggle_sync)
    );

    always_ff @(posedge core_clk or negedge coeffs_rst_n) begin
        if (!coeffs_rst_n) begin
            toggle_seen <= 1'b0;
            loaded      <= 1'b0;
            coeffs_core <= IQ_COEFFS_DEFAULT;
        end else begin
            toggle_seen <= toggle_sync;
            loaded      <= 1'b1;
            if (!loaded || toggle_sync != toggle_seen) coeffs_core <= coeffs;
        end
    end

    // Correct two samples per clock
    iq_correct correct (
        .clk(core_clk), .rst_n(read_rst_n), .coeffs(coeffs_core),
        .in_valid(!fifo_empty && loaded), .in_word(fifo_data), .in_ready,
        .out_valid(chain_valid), .out_word(chain_word), .out_ready(chain_ready)
    );

    assign fifo_read = in_ready && loaded;

    // Report the fault in the core domain
    sync_bits #(.RESET_VALUE(1'b1)) sync_fault (
        .clk(core_clk), .rst_n(core_rst_n), .d(!read_rst_n), .q(chain_fault)
    );

    assign in_reset = !read_rst_n;

    sync_bits sync_overflow (
        .clk(core_clk), .rst_n(read_rst_n), .d(overflow_adc), .q(overflow)
    );

endmodule
