// Flip-flops of the flat four-state netlist
`timescale 1ps / 1ps

// Each flip-flop is a sequential primitive, which Icarus evaluates as a table
// without waking a process at every clock edge. The tables follow the
// installed TRELLIS_FF model, in which an unknown reset or enable counts as
// inactive and an unknown data bit is loaded as X, with one exception. A clock
// that passes through X (0 to X, X to 1) holds the state, because the only
// such change is the one at time 0, when the clock nets get their first
// value. The model loads the data there in some cells and not in others,
// depending on the order in which Icarus starts them, and the device loads
// nothing at configuration.

// The output changes 1 ps after the edge, so that a flip-flop on the same
// clock still samples the old value, as after a nonblocking assignment.

`define FLOP_ENABLE(name, start) \
primitive name (q, clock, enable, d); \
    output q; \
    reg q; \
    input clock, enable, d; \
    initial q = start; \
    table \
        (01) 1 0 : ? : 0; \
        (01) 1 1 : ? : 1; \
        (01) 1 x : ? : x; \
        (01) 0 ? : ? : -; \
        (01) x ? : ? : -; \
        n ? ? : ? : -; \
        (0x) ? ? : ? : -; \
        (x1) ? ? : ? : -; \
        ? * ? : ? : -; \
        ? ? * : ? : -; \
    endtable \
endprimitive

`define FLOP_LOAD_ROWS \
        (01) 0 1 0 : ? : 0; \
        (01) 0 1 1 : ? : 1; \
        (01) 0 1 x : ? : x; \
        (01) x 1 0 : ? : 0; \
        (01) x 1 1 : ? : 1; \
        (01) x 1 x : ? : x; \
        (01) 0 0 ? : ? : -; \
        (01) 0 x ? : ? : -; \
        (01) x 0 ? : ? : -; \
        (01) x x ? : ? : -; \
        n ? ? ? : ? : -; \
        (0x) ? ? ? : ? : -; \
        (x1) ? ? ? : ? : -; \
        ? ? * ? : ? : -; \
        ? ? ? * : ? : -;

`define FLOP_SYNC(name, value, start) \
primitive name (q, clock, reset, enable, d); \
    output q; \
    reg q; \
    input clock, reset, enable, d; \
    initial q = start; \
    table \
        (01) 1 ? ? : ? : value; \
        `FLOP_LOAD_ROWS \
        ? * ? ? : ? : -; \
    endtable \
endprimitive

// A reset edge to X runs the model's else branch, which loads the data
`define FLOP_ASYNC(name, value, start) \
primitive name (q, clock, reset, enable, d); \
    output q; \
    reg q; \
    input clock, reset, enable, d; \
    initial q = start; \
    table \
        (01) 1 ? ? : ? : value; \
        `FLOP_LOAD_ROWS \
        ? (01) ? ? : ? : value; \
        ? (x1) ? ? : ? : value; \
        ? (0x) 1 0 : ? : 0; \
        ? (0x) 1 1 : ? : 1; \
        ? (0x) 1 x : ? : x; \
        ? (0x) 0 ? : ? : -; \
        ? (0x) x ? : ? : -; \
        ? n ? ? : ? : -; \
    endtable \
endprimitive

`FLOP_ENABLE(flop_enable_start0_table, 1'b0)
`FLOP_ENABLE(flop_enable_start1_table, 1'b1)
`FLOP_SYNC(flop_sync_reset_start0_table, 0, 1'b0)
`FLOP_SYNC(flop_sync_reset_startx_table, 0, 1'bx)
`FLOP_SYNC(flop_sync_set_start1_table, 1, 1'b1)
`FLOP_SYNC(flop_sync_set_startx_table, 1, 1'bx)
`FLOP_ASYNC(flop_async_reset_start0_table, 0, 1'b0)
`FLOP_ASYNC(flop_async_reset_startx_table, 0, 1'bx)
`FLOP_ASYNC(flop_async_set_start1_table, 1, 1'b1)
`FLOP_ASYNC(flop_async_set_startx_table, 1, 1'bx)

// Give each table the named ports that write_verilog uses
`define FLOP_WRAP_ENABLE(name, table_name) \
module name (input clock, enable, d, output q); \
    table_name #1 flop (q, clock, enable, d); \
endmodule

`define FLOP_WRAP_RESET(name, table_name) \
module name (input clock, reset, enable, d, output q); \
    table_name #1 flop (q, clock, reset, enable, d); \
endmodule

`FLOP_WRAP_ENABLE(flop_enable_start0, flop_enable_start0_table)
`FLOP_WRAP_ENABLE(flop_enable_start1, flop_enable_start1_table)
`FLOP_WRAP_RESET(flop_sync_reset_start0, flop_sync_reset_start0_table)
`FLOP_WRAP_RESET(flop_sync_reset_startx, flop_sync_reset_startx_table)
`FLOP_WRAP_RESET(flop_sync_set_start1, flop_sync_set_start1_table)
`FLOP_WRAP_RESET(flop_sync_set_startx, flop_sync_set_startx_table)
`FLOP_WRAP_RESET(flop_async_reset_start0, flop_async_reset_start0_table)
`FLOP_WRAP_RESET(flop_async_reset_startx, flop_async_reset_startx_table)
`FLOP_WRAP_RESET(flop_async_set_start1, flop_async_set_start1_table)
`FLOP_WRAP_RESET(flop_async_set_startx, flop_async_set_startx_table)
