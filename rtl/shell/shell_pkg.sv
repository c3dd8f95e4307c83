// Shell types

package shell_pkg;

    typedef struct packed {
        logic signed [11:0] dc_i;
        logic signed [11:0] dc_q;
        logic signed [15:0] gain_q;
        logic signed [15:0] phase_q;
    } iq_coeffs_t;

    localparam iq_coeffs_t IQ_COEFFS_DEFAULT = '{dc_i: '0, dc_q: '0, gain_q: 16'sd16384, phase_q: '0};

    localparam logic [31:0] SHELL_ID      = 32'h5452_4C52;
    localparam logic [31:0] SHELL_VERSION = 32'h0001_0000;
    localparam logic [31:0] ERROR_DATA    = 32'hDEAD_DEAD;

endpackage
