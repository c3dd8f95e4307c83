// Capture engine and SDRAM read-back

module capture_top #(
    parameter int MEMORY_WORDS_LOG2 = 24,
    parameter int RECORD_FIFO_DEPTH = 2048,
    parameter int INIT_CYCLES       = 26_667
) (
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        cap_valid,
    input  logic [43:0] cap_record,

    input  logic        sdram_clk,
    input  logic        sdram_clk_shifted,
    input  logic        sdram_rst_n,
    output logic        sdram_ck,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        xreg_wr,
    input  logic        xreg_rd,
    input  logic [6:0]  xreg_addr,
    input  logic [31:0] xreg_wdata,
    output logic        xreg_ack,
    output logic        xreg_error,
    output logic [31:0] xreg_rdata,

    input  logic        bus_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        bus_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        breg_wr,
    input  logic        breg_rd,
    output logic        breg_ack,
    output logic        breg_error,
    output logic [31:0] breg_rdata
);

    localparam int READBACK_DEPTH = 512;
    localparam int RECORD_LEVEL_WIDTH   = $clog2(RECORD_FIFO_DEPTH) + 1;
    localparam int READBACK_LEVEL_WIDTH = $clog2(READBACK_DEPTH) + 1;
    localparam logic [29:0] MEMORY_BITS = 30'(64'd32 << MEMORY_WORDS_LOG2);

    // Local SDRAM domain resets
    // Each unit takes its own copy of the domain reset, synchronized again
    // next to its logic, because one net from the shell's reset block to
    // every flop of the unit does not route across the die in one cycle.
    logic engine_rst_n, packer_rst_n, controller_rst_n;

    reset_sync engine_reset (.clk(sdram_clk), .arst_n(sdram_rst_n), .rst_n(engine_rst_n));
    reset_sync packer_reset (.clk(sdram_clk), .arst_n(sdram_rst_n), .rst_n(packer_rst_n));
    reset_sync controller_reset (.clk(sdram_clk), .arst_n(sdram_rst_n), .rst_n(controller_rst_n));

    // Record FIFO resets
    // The write side and the overflow count take both resets, because only
    // synchronizers read them. The read side takes the SDRAM reset, and the
    // core reset reaches it as a synchronized level that clears it on an
    // sdram_clk edge, because the packer and the capture counters read it and
    // keep running through a core reset.
    logic record_write_rst_n, record_read_rst_n;
    logic core_up_at_sdram, record_read_clear;

    reset_sync record_write_reset (
        .clk(core_clk), .arst_n(core_rst_n & sdram_rst_n), .rst_n(record_write_rst_n)
    );
    reset_sync record_read_reset (.clk(sdram_clk), .arst_n(sdram_rst_n), .rst_n(record_read_rst_n));

    sync_bits sync_core_reset (
        .clk(sdram_clk), .rst_n(record_read_rst_n), .d(core_rst_n), .q(core_up_at_sdram)
    );

    assign record_read_clear = !core_up_at_sdram;

    // Core side: take records while armed
    logic armed, armed_at_core;
    logic record_write, record_full;
    logic [RECORD_LEVEL_WIDTH-1:0] record_write_level;

    sync_bits sync_armed (
        .clk(core_clk), .rst_n(record_write_rst_n), .d(armed), .q(armed_at_core)
    );

    assign record_write = cap_valid && armed_at_core;

    logic        record_empty, record_read;
    logic [43:0] record_data;
    logic [RECORD_LEVEL_WIDTH-1:0] record_read_level;

    async_fifo #(.WIDTH(44), .DEPTH(RECORD_FIFO_DEPTH)) record_fifo (
        .wr_clk(core_clk), .wr_rst_n(record_write_rst_n), .wr_clear(1'b0),
        .wr_en(record_write), .wr_data(cap_record),
        .wr_full(record_full), .wr_level(record_write_level),
        .rd_clk(sdram_clk), .rd_rst_n(record_read_rst_n), .rd_clear(record_read_clear),
        .rd_en(record_read), .rd_data(record_data),
        .rd_empty(record_empty), .rd_level(record_read_level)
    );

    logic [31:0] overflow_total;

    mac_event_counter overflow_counter (
        .source_clk(core_clk), .source_rst_n(record_write_rst_n),
        .event_pulse(record_write && record_full),
        .read_clk(sdram_clk), .read_rst_n(engine_rst_n),
        .source_in_reset(record_read_clear), .count(overflow_total)
    );

    // Capture sequence in the SDRAM domain
    typedef enum logic [2:0] {
        CAP_IDLE, CAP_RUN, CAP_STOP_WAIT, CAP_DRAIN, CAP_FLUSH
    } capture_state_t;

    capture_state_t capture_state;
    logic [4:0]  stop_wait;
    logic        capture_done, memory_full;
    logic [29:0] bits_left;
    logic [23:0] write_address;
    logic [31:0] records_written, words_written, overflow_base;
    // Keep armed and capturing in flops set with the state, because each
    // feeds a synchronizer, where a decode of the state could pass a glitch
    logic        capturing;

    // Packer and word queue
    logic        pack_restart, records_allowed, pack_flush;
    logic        arm_request, arm_accept, stop_request, readback_request;
    logic        record_take, record_offered;
    logic        record_held_valid;
    logic [43:0] record_held;
    logic        word_valid, word_space, pack_empty;
    logic [31:0] word;
    logic [31:0] word_queue [32];
    logic [4:0]  queue_head, queue_tail;
    logic [5:0]  queue_count;
    logic        queue_pop;

    capture_pack packer (
        .clk(sdram_clk), .rst_n(packer_rst_n),
        .restart(pack_restart),
        .record_available(record_offered),
        .record(record_held), .record_take,
        .flush(pack_flush),
        .word_valid, .word, .word_space, .empty(pack_empty)
    );

    // Prefetch two records from the FIFO
    // The FIFO is read on the registered prefetch count alone, because the
    // take decision followed by the FIFO's own pointer and empty logic does
    // not fit one sdram_clk cycle.
    logic [43:0] prefetch_first, prefetch_second;
    logic        prefetch_head, prefetch_tail;
    logic [1:0]  prefetch_count;
    logic        prefetch_valid, prefetch_pop;

    assign record_read    = !record_empty && prefetch_count != 2'd2;
    assign prefetch_valid = prefetch_count != 2'd0;

    always_ff @(posedge sdram_clk or negedge record_read_rst_n) begin
        if (!record_read_rst_n) begin
            prefetch_head  <= 1'b0;
            prefetch_tail  <= 1'b0;
            prefetch_count <= '0;
        end else if (record_read_clear) begin
            prefetch_head  <= 1'b0;
            prefetch_tail  <= 1'b0;
            prefetch_count <= '0;
        end else begin
            if (record_read)  prefetch_tail <= !prefetch_tail;
            if (prefetch_pop) prefetch_head <= !prefetch_head;
            prefetch_count <= prefetch_count + 2'(record_read) - 2'(prefetch_pop);
        end
    end

    // Keep the two entries in flops, not distributed RAM, whose write setup
    // after the block RAM output does not fit the clock
    always_ff @(posedge sdram_clk) begin
        if (record_read && !prefetch_tail) prefetch_first  <= record_data;
        if (record_read && prefetch_tail)  prefetch_second <= record_data;
    end

    // Hold the next record in a register, so that the packer shift starts
    // from a register rather than from the block RAM output. Once memory is
    // full, drop what is left.
    logic record_dropping;

    assign record_dropping = capture_state == CAP_DRAIN && !records_allowed;
    assign prefetch_pop    = prefetch_valid && (!record_held_valid || record_take || record_dropping);

    // Offer a record to the packer from one register. The held record, the
    // capture state and the memory room are all formed as they will stand in
    // the next cycle, because the take decision fans out to the whole store.
    logic held_valid_next, records_allowed_next, record_stage_next;

    assign held_valid_next      = prefetch_valid || (record_held_valid && !record_take && !record_dropping);
    assign records_allowed_next = pack_restart || (record_take ? bits_left >= 30'd88 : bits_left >= 30'd44);
    assign record_stage_next    = pack_restart || capture_state == CAP_RUN || capture_state == CAP_STOP_WAIT
                                  || capture_state == CAP_DRAIN;

    always_ff @(posedge sdram_clk or negedge record_read_rst_n) begin
        if (!record_read_rst_n) begin
            record_held_valid <= 1'b0;
            record_held       <= '0;
            record_offered    <= 1'b0;
        end else if (record_read_clear) begin
            record_held_valid <= 1'b0;
            record_offered    <= 1'b0;
        end else begin
            record_held_valid <= held_valid_next;
            if (prefetch_pop) record_held <= prefetch_head ? prefetch_second : prefetch_first;
            record_offered    <= held_valid_next && records_allowed_next && record_stage_next;
        end
    end

    always_ff @(posedge sdram_clk) begin
        if (word_valid) word_queue[queue_tail] <= word;
    end

    // SDRAM controller
    logic        controller_ready;
    logic        request, request_write, request_accept;
    logic [23:0] request_address;
    logic [3:0]  request_words;
    logic        write_next, read_valid;
    logic [31:0] read_data;

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) controller (
        .clk(sdram_clk), .clk_shifted(sdram_clk_shifted), .rst_n(controller_rst_n),
        .ready(controller_ready),
        .request, .request_write, .request_address, .request_words, .request_accept,
        .write_next, .write_data(word_queue[queue_head]),
        .read_valid, .read_data,
        .sdram_ck, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

    assign queue_pop = write_next;

    // Write requests, full bursts while running and the rest at the end.
    // Words are counted as promised once a request is accepted, so the
    // request can be registered one cycle ahead of the controller.
    logic [5:0] free_words, free_after_word, free_after_request;
    logic       write_wanted;
    logic [3:0] write_words;
    logic [5:0] queue_count_next;

    // Form both outcomes of an accept or a pop ahead, so that the
    // controller's decision only selects
    assign free_after_word    = free_words + 6'(word_valid);
    assign free_after_request = free_after_word - 6'(request_words);
    assign queue_count_next   = queue_count + 6'(word_valid) - 6'(queue_pop);

    assign write_wanted = capturing && (free_words >= 6'd8
                          || (pack_flush && pack_empty && !word_valid && free_words != 6'd0));
    assign write_words  = (free_words >= 6'd8) ? 4'd8 : 4'(free_words);

    // Read-back engine
    typedef enum logic [1:0] {RB_IDLE, RB_FLUSH, RB_RUN} readback_state_t;

    readback_state_t readback_state;
    logic [5:0]  flush_count;
    logic [23:0] readback_start, readback_address;
    logic [2:0]  readback_skip;
    logic        readback_burst_first;
    logic        readback_last_burst;
    logic        readback_write, readback_full;
    logic [READBACK_LEVEL_WIDTH-1:0] readback_level;
    logic        readback_wanted;
    logic        readback_resume;
    logic        capturing_at_bus;

    // Compare the read-back level from registers. The level seen at an accept
    // is then three clocks old, which the 16 words of room still cover because
    // read bursts are accepted at least 13 clocks apart.
    logic [READBACK_LEVEL_WIDTH-1:0] readback_level_held;
    logic        readback_room;

    always_ff @(posedge sdram_clk or negedge engine_rst_n) begin
        if (!engine_rst_n) begin
            readback_level_held <= '0;
            readback_room       <= 1'b1;
        end else begin
            readback_level_held <= readback_level;
            readback_room       <= readback_level_held <= READBACK_LEVEL_WIDTH'(READBACK_DEPTH - 16);
        end
    end

    assign readback_wanted = readback_state == RB_RUN && !readback_last_burst && readback_room;

    // Register the request, and drop it in the cycle after an accept while
    // the counts and addresses catch up
    always_ff @(posedge sdram_clk or negedge engine_rst_n) begin
        if (!engine_rst_n) begin
            request         <= 1'b0;
            request_write   <= 1'b0;
            request_address <= '0;
            request_words   <= '0;
        end else begin
            request         <= (write_wanted || (!capturing && readback_wanted))
                               && !request_accept && !arm_accept && !pack_restart && !readback_request;
            request_write   <= write_wanted;
            request_address <= write_wanted ? write_address : readback_address;
            request_words   <= write_words;
        end
    end

    // Restart the overflow count at every arm and every record FIFO reset.
    // The total reads 0 while the core is in reset, so the base takes it then.
    always_ff @(posedge sdram_clk or negedge record_read_rst_n) begin
        if (!record_read_rst_n)                     overflow_base <= '0;
        else if (pack_restart || record_read_clear) overflow_base <= overflow_total;
    end

    // Registers
    localparam logic [6:0] CAP_CONTROL  = 7'h00;
    localparam logic [6:0] CAP_STATUS   = 7'h01;
    localparam logic [6:0] CAP_RECORDS  = 7'h02;
    localparam logic [6:0] CAP_WORDS    = 7'h03;
    localparam logic [6:0] CAP_OVERFLOW = 7'h04;
    localparam logic [6:0] RB_ADDR      = 7'h40;

    assign arm_request      = xreg_wr && xreg_addr == CAP_CONTROL && xreg_wdata[0];
    assign stop_request     = xreg_wr && xreg_addr == CAP_CONTROL && xreg_wdata[1];
    assign readback_request = xreg_wr && xreg_addr == RB_ADDR;
    assign arm_accept       = arm_request && controller_ready && !capturing;

    // Start the capture one clock after the accepted arm
    // The arm decode comes straight from the crossing's address register,
    // which is too far from the packer store and the capture counters to
    // reach them in the same clock. No other access can arrive in between.
    always_ff @(posedge sdram_clk or negedge engine_rst_n) begin
        if (!engine_rst_n) pack_restart <= 1'b0;
        else               pack_restart <= arm_accept;
    end

    always_ff @(posedge sdram_clk or negedge engine_rst_n) begin
        if (!engine_rst_n) begin
            capture_state   <= CAP_IDLE;
            armed           <= 1'b0;
            capturing       <= 1'b0;
            pack_flush      <= 1'b0;
            stop_wait       <= '0;
            capture_done    <= 1'b0;
            memory_full     <= 1'b0;
            bits_left       <= '0;
            records_allowed <= 1'b0;
            write_address   <= '0;
            records_written <= '0;
            words_written   <= '0;
            queue_head      <= '0;
            queue_tail      <= '0;
            queue_count     <= '0;
            word_space      <= 1'b1;
            free_words      <= '0;
            readback_state  <= RB_IDLE;
            readback_resume <= 1'b0;
            flush_count     <= '0;
            readback_start  <= '0;
            readback_address <= '0;
            readback_skip   <= '0;
            readback_burst_first <= 1'b0;
            readback_last_burst  <= 1'b0;
        end else begin

            // Word queue
            if (word_valid) queue_tail <= queue_tail + 5'd1;
            if (queue_pop)  queue_head <= queue_head + 5'd1;
            queue_count <= queue_count_next;
            word_space  <= (word_valid && !queue_pop) ? queue_count < 6'd29
                         : (!word_valid && queue_pop) ? queue_count < 6'd31 : queue_count < 6'd30;
            free_words  <= (request_accept && request_write) ? free_after_request : free_after_word;

            // Register the room for one more record, as it stands after this cycle
            records_allowed <= records_allowed_next;

            if (record_take) begin
                records_written <= records_written + 32'd1;
                bits_left       <= bits_left - 30'd44;
            end

            if (request_accept && request_write) begin
                write_address <= write_address + 24'(request_words);
                words_written <= words_written + 32'(request_words);
            end

            // Capture sequence
            case (capture_state)
                CAP_IDLE: begin
                    if (pack_restart) begin
                        capture_state   <= CAP_RUN;
                        armed           <= 1'b1;
                        capturing       <= 1'b1;
                        capture_done    <= 1'b0;
                        memory_full     <= 1'b0;
                        bits_left       <= MEMORY_BITS;
                        write_address   <= '0;
                        records_written <= '0;
                        words_written   <= '0;
                    end
                end

                CAP_RUN: begin
                    if (stop_request || !records_allowed) begin
                        capture_state <= CAP_STOP_WAIT;
                        armed         <= 1'b0;
                        stop_wait     <= '0;
                        memory_full   <= !records_allowed;
                    end
                end

                // Give the core side time to see the capture end
                CAP_STOP_WAIT: begin
                    stop_wait <= stop_wait + 5'd1;
                    if (stop_wait == 5'd31) capture_state <= CAP_DRAIN;
                end

                CAP_DRAIN: begin
                    if (record_empty && !prefetch_valid && !record_held_valid) begin
                        capture_state <= CAP_FLUSH;
                        pack_flush    <= 1'b1;
                    end
                end

                // An empty queue also means no burst is still popping words
                default: begin
                    if (pack_empty && !word_valid && queue_count == 6'd0) begin
                        capture_state <= CAP_IDLE;
                        capturing     <= 1'b0;
                        pack_flush    <= 1'b0;
                        capture_done  <= 1'b1;
                    end
                end
            endcase

            // Read-back sequence
            case (readback_state)
                RB_IDLE: ;

                RB_FLUSH: begin
                    flush_count <= flush_count + 6'd1;
                    if (flush_count == 6'd63) readback_state <= readback_resume ? RB_RUN : RB_IDLE;
                end

                default: begin
                    if (request_accept && !request_write) begin
                        readback_address     <= readback_address + 24'd8;
                        readback_last_burst  <= readback_address[MEMORY_WORDS_LOG2-1:3] == '1;
                    end
                    if (read_valid && readback_skip != '0 && readback_burst_first) begin
                        readback_skip <= readback_skip - 3'd1;
                    end else if (read_valid) begin
                        readback_burst_first <= 1'b0;
                    end
                end
            endcase

            // Empty the read-back FIFO at a new start address or a new capture
            if (pack_restart || (readback_request && controller_ready && !capturing)) begin
                readback_state  <= RB_FLUSH;
                readback_resume <= !pack_restart;
                flush_count     <= '0;
            end

            if (readback_request && controller_ready && !capturing) begin
                readback_start       <= xreg_wdata[23:0];
                readback_address     <= {xreg_wdata[23:3], 3'b000} & 24'((64'd1 << MEMORY_WORDS_LOG2) - 1);
                readback_skip        <= xreg_wdata[2:0];
                readback_burst_first <= 1'b1;
                readback_last_burst  <= 1'b0;
            end
        end
    end

    // Answer registers
    // These take the domain reset directly, so that a strobe in the first
    // clock after the reset is answered while the engine is still held.
    always_ff @(posedge sdram_clk or negedge sdram_rst_n) begin
        if (!sdram_rst_n) begin
            xreg_ack   <= 1'b0;
            xreg_error <= 1'b0;
            xreg_rdata <= '0;
        end else begin
            xreg_ack   <= xreg_wr || xreg_rd;
            xreg_error <= 1'b0;
            xreg_rdata <= '0;

            if (xreg_wr) begin
                case (xreg_addr)
                    CAP_CONTROL: xreg_error <= xreg_wdata[0] && (capturing || !controller_ready);
                    RB_ADDR:     xreg_error <= capturing || !controller_ready;
                    default: ;
                endcase
            end

            if (xreg_rd) begin
                case (xreg_addr)
                    CAP_CONTROL:  xreg_rdata <= {31'd0, armed};
                    CAP_STATUS:   xreg_rdata <= {27'd0, readback_state != RB_IDLE, memory_full,
                                                 capture_done, capturing, controller_ready};
                    CAP_RECORDS:  xreg_rdata <= records_written;
                    CAP_WORDS:    xreg_rdata <= words_written;
                    CAP_OVERFLOW: xreg_rdata <= overflow_total - overflow_base;
                    RB_ADDR:      xreg_rdata <= {8'd0, readback_start};
                    default: ;
                endcase
            end
        end
    end

    // Register the FIFO write, since its full flag and pointer increment
    // take most of a cycle on their own
    logic        readback_write_held;
    logic [31:0] read_data_held;

    assign readback_write = read_valid && readback_state == RB_RUN
                            && !(readback_burst_first && readback_skip != '0);

    always_ff @(posedge sdram_clk or negedge engine_rst_n) begin
        if (!engine_rst_n) readback_write_held <= 1'b0;
        else               readback_write_held <= readback_write;
    end

    always_ff @(posedge sdram_clk) begin
        read_data_held <= read_data;
    end

    // Read-back FIFO, emptied on both sides at every restart
    // Each side takes the reset of its own domain and is cleared on its own
    // clock edges while the other side is in reset or flushed. The flush lasts
    // 32 sdram clocks, so the bus side has been cleared before words come again.
    logic readback_write_rst_n, readback_read_rst_n;
    logic readback_live, readback_live_at_bus, bus_up_at_sdram;
    logic readback_write_clear, readback_read_clear;

    reset_sync readback_write_reset (.clk(sdram_clk), .arst_n(sdram_rst_n), .rst_n(readback_write_rst_n));
    reset_sync readback_read_reset (.clk(bus_clk), .arst_n(bus_rst_n), .rst_n(readback_read_rst_n));

    always_ff @(posedge sdram_clk or negedge readback_write_rst_n) begin
        if (!readback_write_rst_n) readback_live <= 1'b0;
        else                       readback_live <= !(readback_state == RB_FLUSH && flush_count < 6'd32);
    end

    sync_bits sync_bus_reset (
        .clk(sdram_clk), .rst_n(readback_write_rst_n), .d(bus_rst_n), .q(bus_up_at_sdram)
    );
    sync_bits sync_readback_live (
        .clk(bus_clk), .rst_n(readback_read_rst_n), .d(readback_live), .q(readback_live_at_bus)
    );

    assign readback_write_clear = !readback_live || !bus_up_at_sdram;
    assign readback_read_clear  = !readback_live_at_bus;

    logic        readback_empty;
    logic [31:0] readback_data;
    logic [READBACK_LEVEL_WIDTH-1:0] readback_read_level;

    async_fifo #(.WIDTH(32), .DEPTH(READBACK_DEPTH)) readback_fifo (
        .wr_clk(sdram_clk), .wr_rst_n(readback_write_rst_n), .wr_clear(readback_write_clear),
        .wr_en(readback_write_held), .wr_data(read_data_held),
        .wr_full(readback_full), .wr_level(readback_level),
        .rd_clk(bus_clk), .rd_rst_n(readback_read_rst_n), .rd_clear(readback_read_clear),
        .rd_en(breg_rd && !readback_empty && !capturing_at_bus), .rd_data(readback_data),
        .rd_empty(readback_empty), .rd_level(readback_read_level)
    );

    logic unused;
    assign unused = &{1'b0, xreg_wdata[31:24], record_write_level, record_read_level,
                      readback_full, readback_read_level};

    // Bus side data window
    sync_bits sync_capturing (
        .clk(bus_clk), .rst_n(bus_rst_n), .d(capturing), .q(capturing_at_bus)
    );

    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            breg_ack   <= 1'b0;
            breg_error <= 1'b0;
            breg_rdata <= '0;
        end else begin
            breg_ack   <= breg_wr || breg_rd;
            breg_error <= breg_rd && (readback_empty || capturing_at_bus || readback_read_clear);
            breg_rdata <= (breg_rd && !readback_empty && !capturing_at_bus && !readback_read_clear)
                          ? readback_data : '0;
        end
    end

endmodule
