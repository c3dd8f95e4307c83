// Model interface for DPI-C
#pragma once
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

// Every function takes the handle from trm_create, which maps to a chandle.
// Times are in picoseconds from the start of the scenario.

// Scenario
void *trm_create(int short_hop, int order, int channel, long long seed);
void trm_destroy(void *scenario);
void trm_set_noise(void *scenario, double es_n0_db, double linewidth_hz);
void trm_set_carrier_offset(void *scenario, int oscillator, double hz);
void trm_set_clocks(void *scenario, double symbol_ppm, double adc0_ppm, double adc1_ppm,
                    double adc0_ramp_ppm_per_ms, double adc1_ramp_ppm_per_ms);
void trm_set_adc_phase(void *scenario, double adc0_symbols, double adc1_symbols);
void trm_set_traffic(void *scenario, int min_length, int max_length, int pattern);

// Faults
void trm_fault_clock_stop(void *scenario, int chain, long long start_ps, long long length_ps,
                          long long phase_ps, double ppm_step);
void trm_fault_lost_cycles(void *scenario, int chain, long long at_ps, int cycles);
void trm_fault_chain_delay(void *scenario, int chain, long long at_ps, double symbols);
void trm_fault_bit_errors(void *scenario, int frame, int stream, int count);

// Transmit side and ADC pins
int trm_adc_next(void *scenario, int chain, int *i_code, int *q_code, long long *edge_ps);
int trm_sent_count(void *scenario);
int trm_sent_length(void *scenario, int index);
int trm_sent_byte(void *scenario, int index, int offset);

// Receiver on the same samples, arithmetic 0 bit-exact, 1 floating point
int trm_rx_start(void *scenario, int chain, long long sample);
int trm_rx_run(void *scenario, int arithmetic);
int trm_rx_count(void *scenario, int probe);
double trm_rx_field(void *scenario, int probe, int index, int field);
int trm_rx_frames(void *scenario);
int trm_rx_frame_length(void *scenario, int index);
int trm_rx_frame_byte(void *scenario, int index, int offset);
long long trm_rx_counter(void *scenario, int counter);
const char *trm_rx_missing(void);

// Probes at unit boundaries
enum {
    TRM_PROBE_TR0 = 0,
    TRM_PROBE_TR1 = 1,
    TRM_PROBE_EQ_IN = 2,
    TRM_PROBE_REFINED = 3,
    TRM_PROBE_DECISION = 4,
    TRM_PROBE_PAYLOAD = 5,
    TRM_PROBE_DETECTOR = 6,
    TRM_PROBE_CRC = 7,
    TRM_PROBES = 8
};

// Receiver counters
enum {
    TRM_COUNT_FRAME_LOCKS = 0,
    TRM_COUNT_RADIO_FRAMES = 1,
    TRM_COUNT_CRC_ERRORS = 2,
    TRM_COUNT_PILOT_ERRORS = 3,
    TRM_COUNT_HEADER_ERRORS = 4,
    TRM_COUNT_FCS_DROPS = 5,
    TRM_COUNT_ABORTS = 6,
    TRM_COUNT_PAYLOAD_BYTES = 7,
    TRM_COUNTERS = 8
};

// Traffic patterns
enum {
    TRM_TRAFFIC_RANDOM = 0,
    TRM_TRAFFIC_ZERO = 1,
    TRM_TRAFFIC_REPEAT = 2,
    TRM_TRAFFIC_MIXED = 3
};

#ifdef __cplusplus
}
#endif
