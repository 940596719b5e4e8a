// =============================================================================
// psp_bench_tests_pkg.sv : sources, models, checks and tests of the bench
// =============================================================================

package psp_bench_tests_pkg;

    import psp_model_pkg::*;
    import psp_bench_pkg::*;
    import psp_memory_schedule_pkg::access_t;

    localparam realtime RESET_MIN     = 75ns;
    localparam realtime EVENT_LEAD    = 25ns;
    localparam realtime EVENT_WINDOW  = 300ns;
    localparam realtime STATUS_WINDOW = 150ns;
    localparam realtime CONFIG_BOUND  = 250ns;
    localparam int      LATENCY       = 44;
    localparam int      LINE_CYCLES   = 8192;

    typedef enum int {
        SEQ_WAIT_QUIET,
        SEQ_WAIT_AFTER_LINE,
        SEQ_IN_LINE
    } seq_state_t;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        longint      complete_at;
    } apb_request_t;

    typedef struct {
        logic [31:0] data;
        logic        error;
        longint      edge_index;
        bit          aborted;
        int          waits;
    } apb_result_t;

    class psp_bench;

        virtual psp_bench_if vif;

        // =====================================================================
        // Run settings
        // =====================================================================

        string test_name      = "workload";
        real   pix_period_ns  = 12.5;
        real   pclk_period_ns = 25.0;
        real   pclk_phase_ns  = 7.3;
        int    iterations     = 18;
        int    seed           = 1;
        real   watchdog_us    = 4000.0;
        int    max_failures   = 25;

        function new(virtual psp_bench_if vif);
            this.vif = vif;
        endfunction

        // =====================================================================
        // Verdict
        // =====================================================================

        int failures = 0;
        bit finished = 1'b0;

        function void fail(input string message);
            failures++;
            $display("BENCH FAIL %t %s", $realtime, message);
            if (failures >= max_failures)
                $fatal(1, "BENCH FAIL too many failures, stopping");
        endfunction

        task finish_bench();
            if (finished)
                return;
            finished = 1'b1;
            check_accesses_made();
            $display("NOTE %0d register reads checked, STATUS.RUNNING decided in %0d of %0d STATUS reads (%0d during fillers)",
                     reads_checked, running_decided, status_reads, running_reads_in_fill);
            if (failures == 0) begin
                $display("BENCH PASS");
                $finish;
            end else begin
                $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
                $fatal(1, "testbench failed");
            end
        endtask

        // =====================================================================
        // Register model
        // =====================================================================

        logic [31:0]     reg_ctrl       = 32'h0;
        logic [31:0]     reg_irq_enable = 32'h0;
        logic [31:0]     reg_ratio      = RATIO_RESET;
        logic [31:0]     reg_weight     = WEIGHT_RESET;
        config_version_t versions [$];
        realtime         irq_inputs_changed_at = 0.0;

        function void add_version(input realtime at);
            config_version_t version;

            version.written_at = at;
            version.enable     = reg_ctrl[0];
            version.ratio      = reg_ratio[15:0];
            version.threshold  = reg_weight[15:0];
            version.shift      = reg_weight[19:16];
            versions.push_back(version);
        endfunction

        function void reset_registers();
            reg_ctrl       = 32'h0;
            reg_irq_enable = 32'h0;
            reg_ratio      = RATIO_RESET;
            reg_weight     = WEIGHT_RESET;
        endfunction

        // ---------------------------------------------------------------------
        // Events
        // ---------------------------------------------------------------------

        // Events are timed at the port beat that caused them. A register that
        // counts one changes between EVENT_LEAD (the second synchronizer
        // stage) and EVENT_WINDOW later, and either outcome is accepted for a
        // clear or a reset in between. The window holds one wait for the
        // acknowledge of the toggle in flight, so an event that merges still
        // sets its bit inside it, and a crossing that sent each event of a
        // burst alone would set one after it.
        event_record_t events [$];
        realtime       bit_cleared_at [3] = '{-1.0us, -1.0us, -1.0us};
        realtime       count_cleared_at = -1.0us;
        realtime       apb_reset_from [$];
        realtime       apb_reset_to [$];
        int            line_done_total = 0;

        // The sequencer stops behind an output stall, which would move an error
        // out of its window
        function void record_event(input int kind, input bit certain);
            event_record_t record;

            if (kind != EVENT_LINE_DONE && vif.pix_edge - last_stall_edge < 64)
                fail("bench: a framing fault within 64 cycles of an output stall");
            record.kind    = kind;
            record.at      = $realtime;
            record.certain = certain;
            events.push_back(record);
        endfunction

        function bit during_apb_reset(input realtime at, input realtime margin);
            for (int i = 0; i < apb_reset_from.size(); i++) begin
                if (at >= apb_reset_from[i] - margin && (i >= apb_reset_to.size() || at <= apb_reset_to[i] + margin))
                    return 1'b1;
            end
            return 1'b0;
        endfunction

        // A write at the edge that counts an event leaves it counted
        function bit event_counts_surely(input event_record_t record, input realtime cleared_at,
                                         input realtime read_at);
            return record.certain && record.at + EVENT_LEAD >= cleared_at && record.at + EVENT_WINDOW < read_at
                   && !during_apb_reset(record.at, EVENT_WINDOW);
        endfunction

        function bit event_may_count(input event_record_t record, input realtime cleared_at,
                                     input realtime read_at);
            return record.at + EVENT_WINDOW > cleared_at && record.at + EVENT_LEAD < read_at
                   && !during_apb_reset(record.at, 0.0);
        endfunction

        function void irq_bit_range(input int kind, input realtime read_at, output bit must, output bit may);
            must = 1'b0;
            may  = 1'b0;
            foreach (events[i]) begin
                if (events[i].kind == kind) begin
                    must |= event_counts_surely(events[i], bit_cleared_at[kind], read_at);
                    may  |= event_may_count(events[i], bit_cleared_at[kind], read_at);
                end
            end
        endfunction

        function void line_count_range(input realtime read_at, output int least, output int most);
            least = 0;
            most  = 0;
            foreach (events[i]) begin
                if (events[i].kind == EVENT_LINE_DONE) begin
                    least += event_counts_surely(events[i], count_cleared_at, read_at);
                    most  += event_may_count(events[i], count_cleared_at, read_at);
                end
            end
        endfunction

        // ---------------------------------------------------------------------
        // STATUS levels
        // ---------------------------------------------------------------------

        // A line runs from the transfer of its first beat to that of its last
        // beat, or of the beat that abandons it, and either value is accepted
        // until the edge has shown in STATUS. That takes STATUS_WINDOW, more
        // where the beat waits in the input slice for ENABLE, for fillers or
        // behind an output stall. A line abandoned in pass 31 still runs
        // while its fillers are issued, one a cycle at most after the
        // abandoning beat, unless a pixel reset ends them first.
        typedef struct {
            realtime started;
            longint  stalls_at_start;
            int      waited_fillers;
            bit      start_known;
            realtime rise_from;
            realtime rise_by;
            realtime ended;
            longint  stalls_at_end;
            int      fillers;
            realtime fill_cut;
        } line_run_t;

        typedef struct {
            realtime asserted;
            realtime released;
        } pixel_reset_t;

        line_run_t    line_runs [$];
        pixel_reset_t pixel_resets [$];
        int           fillers_due = 0;
        longint       stall_edges = 0;

        // The pixel copy of ENABLE at a time is one of the versions written in
        // the CONFIG_BOUND before it, or the newest version written earlier
        function bit enable_copy(input realtime at, input bit surely);
            int first;
            bit all_enabled;
            bit any_enabled;

            first = 0;
            foreach (versions[i])
                if (versions[i].written_at <= at - CONFIG_BOUND)
                    first = i;
            all_enabled = 1'b1;
            any_enabled = 1'b0;
            for (int i = first; i < versions.size() && versions[i].written_at <= at; i++) begin
                all_enabled &= versions[i].enable;
                any_enabled |= versions[i].enable;
            end
            return surely ? all_enabled : any_enabled;
        endfunction

        // The first time from a given one at which the copy is, or may be, 1.
        // The copy changes only when a version is written or leaves the bound.
        function realtime enable_from(input realtime from, input bit surely);
            realtime first;
            realtime candidate;

            if (enable_copy(from, surely))
                return from;
            first = -1.0;
            foreach (versions[i]) begin
                for (int leaving = 0; leaving < 2; leaving++) begin
                    candidate = versions[i].written_at + (leaving ? CONFIG_BOUND : 0.0);
                    if (candidate > from && (first < 0 || candidate < first) && enable_copy(candidate, surely))
                        first = candidate;
                end
            end
            return first;
        endfunction

        function realtime stall_time(input longint since);
            return (stall_edges - since) * pix_period_ns * 1ns;
        endfunction

        function void line_run_started();
            line_run_t run;

            run.started         = $realtime;
            run.stalls_at_start = stall_edges;
            run.waited_fillers  = fillers_due;
            run.start_known     = 1'b0;
            run.ended           = -1.0;
            run.fillers         = 0;
            run.fill_cut        = -1.0;
            line_runs.push_back(run);
            fillers_due = 0;
        endfunction

        function void line_run_ended(input int fillers);
            if (line_runs.size() == 0 || line_runs[line_runs.size() - 1].ended >= 0)
                return;
            line_runs[line_runs.size() - 1].ended         = $realtime;
            line_runs[line_runs.size() - 1].stalls_at_end = stall_edges;
            line_runs[line_runs.size() - 1].fillers       = fillers;
        endfunction

        // The rise is fixed once the read time has passed it, because later
        // writes cannot change an earlier copy of ENABLE
        function void line_run_rise(input int index, input realtime read_at, output realtime from,
                                    output realtime by);
            realtime enabled;

            if (line_runs[index].start_known) begin
                from = line_runs[index].rise_from;
                by   = line_runs[index].rise_by;
                return;
            end
            from    = enable_from(line_runs[index].started, 1'b0);
            enabled = enable_from(line_runs[index].started, 1'b1);
            by      = -1.0;
            if (enabled >= 0)
                by = enabled + STATUS_WINDOW + line_runs[index].waited_fillers * pix_period_ns * 1ns
                     + stall_time(line_runs[index].stalls_at_start);
            if (by >= 0 && by < read_at) begin
                line_runs[index].start_known = 1'b1;
                line_runs[index].rise_from   = from;
                line_runs[index].rise_by     = by;
            end
        endfunction

        // The earliest time at which the fillers of an ended line can all
        // have been issued
        function realtime fill_end(input int index);
            realtime fill_until;

            if (line_runs[index].fillers < 2)
                return line_runs[index].ended;
            fill_until = line_runs[index].ended + (line_runs[index].fillers - 1) * pix_period_ns * 1ns;
            if (line_runs[index].fill_cut >= 0 && line_runs[index].fill_cut < fill_until)
                fill_until = line_runs[index].fill_cut;
            return fill_until;
        endfunction

        function void running_range(input realtime read_at, output bit must, output bit may);
            realtime rise_from;
            realtime rise_by;
            realtime fall_by;
            bit      open_line;

            must = 1'b0;
            may  = 1'b0;
            for (int i = line_runs.size() - 1; i >= 0; i--) begin
                if (line_runs[i].started > read_at)
                    continue;

                // Older lines ended long before
                if (line_runs[i].ended >= 0 && line_runs[i].ended + 100us < read_at)
                    break;
                line_run_rise(i, read_at, rise_from, rise_by);
                open_line = line_runs[i].ended < 0;
                fall_by   = 0.0;
                if (!open_line) begin
                    fall_by = line_runs[i].ended + STATUS_WINDOW + line_runs[i].fillers * pix_period_ns * 1ns
                              + stall_time(line_runs[i].stalls_at_end);
                    if (rise_by < 0)
                        fall_by = read_at;
                    else if (rise_by > fall_by)
                        fall_by = rise_by;
                end
                if (rise_from >= 0 && rise_from <= read_at && (open_line || fall_by >= read_at))
                    may = 1'b1;
                if (rise_by >= 0 && rise_by <= read_at && (open_line || fill_end(i) >= read_at))
                    must = 1'b1;
            end

            // The synchronizer starts from its reset value after an APB reset
            if (during_apb_reset(read_at, STATUS_WINDOW)) begin
                must = 1'b0;
                may  = 1'b1;
            end
        endfunction

        // PIXEL_RESET holds until the pixel reset synchronizer releases, two
        // pix_clk cycles after the pin
        function void pixel_reset_range(input realtime read_at, output bit must, output bit may);
            realtime released;

            must = 1'b0;
            may  = 1'b0;
            foreach (pixel_resets[i]) begin
                released = (pixel_resets[i].released < 0) ? read_at + 1us : pixel_resets[i].released;
                if (pixel_resets[i].asserted + STATUS_WINDOW <= read_at && released >= read_at)
                    must = 1'b1;
                if (pixel_resets[i].asserted <= read_at && released + STATUS_WINDOW >= read_at)
                    may = 1'b1;
            end
            if (during_apb_reset(read_at, STATUS_WINDOW)) begin
                must = 1'b0;
                may  = 1'b1;
            end
        endfunction

        // =====================================================================
        // Lines
        // =====================================================================

        psp_line lines_by_id [int];
        int      next_line_id = 0;

        function psp_line new_line(input int dark_pct, input int clipped_pct);
            psp_line line;

            line = new(next_line_id);
            next_line_id++;
            line.fill(dark_pct, clipped_pct);
            lines_by_id[line.id] = line;
            return line;
        endfunction

        // =====================================================================
        // Sample and coefficient sources
        // =====================================================================

        sample_beat_t sample_queue [$];
        sample_beat_t sample_current;
        bit           sample_presenting    = 1'b0;
        bit           sample_hold          = 1'b0;
        int           sample_idle_pct      = 0;
        int           sample_sent_line     = -1;
        int           sample_sent_position = -1;
        longint       sample_transfers     = 0;

        coef_beat_t   coef_queue [$];
        coef_beat_t   coef_current;
        bit           coef_presenting  = 1'b0;
        int           coef_idle_pct    = 0;

        function void send_line(input psp_line line);
            sample_beat_t sample;
            coef_beat_t   coef;
            int           position;
            int           fault_at;
            int           cut_at;

            fault_at = line.fault_position();
            cut_at   = -1;
            if (line.fault == FAULT_EARLY_TUSER)
                cut_at = fault_at;
            else if (line.cut_after_fault)
                cut_at = fault_at + 1;

            // Samples
            for (int pass = 0; pass < PSP_PASSES; pass++) begin
                for (int beat = 0; beat < BEATS; beat++) begin
                    position = pass * BEATS + beat;
                    if (cut_at >= 0 && position >= cut_at)
                        break;
                    sample.data = {line.samples[2 * beat + 1][pass], line.samples[2 * beat][pass]};
                    sample.user = (position == 0);
                    sample.last = (beat == BEATS - 1);
                    sample.line = line.id;
                    sample.pass = pass;
                    sample.beat = beat;
                    if (line.fault == FAULT_SAMPLE_TLAST_EARLY && position == fault_at)
                        sample.last = 1'b1;
                    if (line.fault == FAULT_SAMPLE_TLAST_MISSING && position == fault_at)
                        sample.last = 1'b0;
                    if (line.fault == FAULT_BOTH_TLAST && position == fault_at)
                        sample.last = 1'b1;
                    sample_queue.push_back(sample);
                end
            end
            for (int extra = 0; extra < line.extra_beats_after; extra++) begin
                sample.data = $urandom;
                sample.user = 1'b0;
                sample.last = 1'b0;
                sample.line = line.id;
                sample.pass = PSP_PASSES;
                sample.beat = extra;
                sample_queue.push_back(sample);
            end

            // Remains of an earlier line, offered from this line's start
            for (int stale = 0; stale < line.stale_coef_beats; stale++) begin
                coef.data = {$urandom, $urandom};
                coef.user = 1'b0;
                coef.last = 1'b0;
                coef.line = line.id;
                coef.view = -1;
                coef.beat = stale;
                coef.gate = 0;
                coef_queue.push_back(coef);
            end

            // Coefficient blocks, each offered from its own pass
            for (int view = 0; view < PSP_VIEWS; view++) begin
                for (int beat = 0; beat < BEATS; beat++) begin
                    position = (8 * view + 1) * BEATS + beat;
                    if (cut_at >= 0 && position >= cut_at)
                        break;
                    if (line.fault == FAULT_COEF_SHORT_BLOCK && view == line.fault_view && beat == BEATS - 1)
                        break;
                    coef.data = {line.coefs[2 * beat + 1][view], line.coefs[2 * beat][view]};
                    coef.user = (view == 0 && beat == 0);
                    coef.last = (beat == BEATS - 1);
                    coef.line = line.id;
                    coef.view = view;
                    coef.beat = beat;
                    coef.gate = 8 * view * BEATS + BEATS - 1;
                    if (line.fault == FAULT_COEF_SHORT_BLOCK && view == line.fault_view && beat == BEATS - 2)
                        coef.last = 1'b1;
                    if (line.fault == FAULT_COEF_TLAST_MISSING && view == line.fault_view && beat == BEATS - 1)
                        coef.last = 1'b0;
                    if (line.fault == FAULT_COEF_TUSER_EXTRA && view == line.fault_view && beat == line.fault_beat)
                        coef.user = 1'b1;
                    if (line.fault == FAULT_COEF_TUSER_MISSING && view == 0 && beat == 0)
                        coef.user = 1'b0;
                    if (line.fault == FAULT_BOTH_TLAST && view == line.fault_view && beat == line.fault_beat)
                        coef.last = 1'b1;
                    coef_queue.push_back(coef);
                end
            end
        endfunction

        // The frame store stops sending a line, as it does after a reset
        function void drop_line(input int id);
            sample_beat_t samples_kept [$];
            coef_beat_t   coefs_kept [$];

            foreach (sample_queue[i])
                if (sample_queue[i].line != id)
                    samples_kept.push_back(sample_queue[i]);
            foreach (coef_queue[i])
                if (coef_queue[i].line != id)
                    coefs_kept.push_back(coef_queue[i]);
            sample_queue = samples_kept;
            coef_queue   = coefs_kept;
            if (coef_presenting && coef_current.user)
                fail("bench: a dropped line leaves a start-of-block coefficient beat offered");
        endfunction

        function bit coef_gate_open(input coef_beat_t beat);
            return sample_sent_line > beat.line || (sample_sent_line == beat.line && sample_sent_position >= beat.gate);
        endfunction

        task drive_streams();
            forever begin
                @(negedge vif.pix_clk);
                if (!sample_presenting && sample_queue.size() != 0 && !sample_hold
                    && $urandom_range(99, 0) >= sample_idle_pct) begin
                    sample_current    = sample_queue.pop_front();
                    sample_presenting = 1'b1;
                end
                vif.s_sample_tvalid = sample_presenting;
                vif.s_sample_tdata  = sample_presenting ? sample_current.data : 32'bx;
                vif.s_sample_tlast  = sample_presenting ? sample_current.last : 1'bx;
                vif.s_sample_tuser  = sample_presenting ? sample_current.user : 1'bx;

                if (!coef_presenting && coef_queue.size() != 0 && coef_gate_open(coef_queue[0])
                    && $urandom_range(99, 0) >= coef_idle_pct) begin
                    coef_current    = coef_queue.pop_front();
                    coef_presenting = 1'b1;
                end
                vif.s_coef_tvalid = coef_presenting;
                vif.s_coef_tdata  = coef_presenting ? coef_current.data : 64'bx;
                vif.s_coef_tlast  = coef_presenting ? coef_current.last : 1'bx;
                vif.s_coef_tuser  = coef_presenting ? coef_current.user : 1'bx;

                vif.m_height_tready = !sink_force_low && ($urandom_range(99, 0) < sink_ready_pct);
            end
        endtask

        // =====================================================================
        // Sequencer model
        // =====================================================================

        seq_state_t seq_state   = SEQ_WAIT_QUIET;
        psp_line    seq_line    = null;
        bit         seq_aligned = 1'b0;
        psp_line    expected_lines [$];

        function void abandon_line();
            int fillers;

            fillers = 0;
            if (seq_line.next_position >= 31 * BEATS) begin
                if (!seq_line.in_pass31) begin
                    seq_line.in_pass31 = 1'b1;
                    expected_lines.push_back(seq_line);
                end
                seq_line.real_beats = seq_line.next_position - 31 * BEATS;
                fillers             = BEATS - seq_line.real_beats;
            end
            line_run_ended(fillers);
            fillers_due = fillers;
            seq_line.abandoned = 1'b1;
            seq_line.complete  = 1'b1;
            seq_line           = null;
            seq_state          = SEQ_WAIT_QUIET;
            seq_aligned        = 1'b0;
        endfunction

        // =====================================================================
        // Memory access schedule
        // =====================================================================

        // Each pixel that the sequencer takes owes the accesses of its pass
        // to the memories of its lane, in the order in which it was taken.
        // Fillers and discarded beats owe none.
        localparam int SUMS_MEMORY     = 0;
        localparam int PHASE_MEMORY    = 1;
        localparam int COEF_MEMORY     = 2;
        localparam int WEIGHTED_MEMORY = 3;

        function void owe(input int lane, input int unit, input int port, input bit write, input int beat,
                          input logic [3:0] mask, input logic [31:0] data, input bit check_data, input int line,
                          input int pass);
            access_t access;

            access.write      = write;
            access.address    = 8'(beat);
            access.mask       = mask;
            access.data       = data;
            access.check_data = check_data;
            access.line       = line;
            access.pass       = pass;
            access.beat       = beat;
            psp_memory_schedule_pkg::expect_access(4 * lane + unit, port, access);
        endfunction

        task owe_accesses(input psp_line line, input int pass, input int beat);
            int                 pixel;
            int                 view;
            int                 step;
            logic [31:0]        word;
            logic [31:0]        next_word;
            logic signed [15:0] c;
            logic signed [15:0] s;
            logic [15:0]        phase;
            logic [16:0]        modulation;

            view = pass / 8;
            step = pass % 4;
            for (int lane = 0; lane < 2; lane++) begin
                pixel = 2 * beat + lane;

                // Sine and cosine sums: writes in steps 0 to 2, reads in steps 2 and 3
                word = (step == 2) ? {line.samples[pixel][pass - 1], line.samples[pixel][pass - 2]} : 32'h0;
                psp_accumulate(2'(step), word, line.samples[pixel][pass], next_word, c, s);
                if (step != 3)
                    owe(lane, SUMS_MEMORY, 0, 1'b1, beat, (step == 1) ? 4'b1100 : 4'b0011, next_word, 1'b1,
                        line.id, pass);
                if (step >= 2)
                    owe(lane, SUMS_MEMORY, 1, 1'b0, beat, 4'b0000, 32'h0, 1'b0, line.id, pass);

                // Phase and modulation of period 0: written in 8v+3, read in 8v+7
                if (pass % 8 == 3) begin
                    word = 32'h0;
                    for (int p = pass - 3; p <= pass; p++)
                        psp_accumulate(2'(p % 4), word, line.samples[pixel][p], word, c, s);
                    psp_atan(c, s, iterations, phase, modulation);
                    owe(lane, PHASE_MEMORY, 0, 1'b1, beat, 4'b1111, {psp_store_modulation(modulation), phase}, 1'b1,
                        line.id, pass);
                end
                if (pass % 8 == 7)
                    owe(lane, PHASE_MEMORY, 0, 1'b0, beat, 4'b0000, 32'h0, 1'b0, line.id, pass);

                // Coefficients: written once in 8v+1, read in 8v+7
                if (pass % 8 == 1)
                    owe(lane, COEF_MEMORY, 0, 1'b1, beat, 4'b1111, line.coefs[pixel][view], 1'b1, line.id, pass);
                if (pass % 8 == 7)
                    owe(lane, COEF_MEMORY, 0, 1'b0, beat, 4'b0000, 32'h0, 1'b0, line.id, pass);

                // Weighted sums: written in views 0 to 2, read in views 1 to 3
                if (pass % 8 == 7 && view < 3)
                    owe(lane, WEIGHTED_MEMORY, 0, 1'b1, beat, 4'b1111, 32'h0, 1'b0, line.id, pass);
                if (pass % 8 == 7 && view > 0)
                    owe(lane, WEIGHTED_MEMORY, 1, 1'b0, beat, 4'b0000, 32'h0, 1'b0, line.id, pass);
            end
        endtask

        // Every access owed must have been made by the end of the run
        function void check_accesses_made();
            access_t first;
            int      count;

            for (int memory = 0; memory < psp_memory_schedule_pkg::MEMORIES; memory++) begin
                for (int port = 0; port < psp_memory_schedule_pkg::PORTS; port++) begin
                    count = psp_memory_schedule_pkg::owed(memory, port, first);
                    if (count != 0)
                        fail($sformatf("%s, port %0d: %0d accesses never made, the first the %s",
                                       psp_memory_schedule_pkg::memory_name(memory), port, count,
                                       psp_memory_schedule_pkg::describe(first)));
                end
            end
            if (psp_memory_schedule_pkg::mismatches != 0)
                fail($sformatf("%0d memory accesses off the schedule", psp_memory_schedule_pkg::mismatches));
            $display("NOTE %0d memory accesses followed the schedule", psp_memory_schedule_pkg::checked);
        endfunction

        task accept_beat(input sample_beat_t beat);
            int pass;
            int position;

            position = seq_line.next_position;
            pass     = position / BEATS;
            if (beat.line != seq_line.id || beat.pass * BEATS + beat.beat != position)
                fail($sformatf("bench: sequencer model lost its place (line %0d, pass %0d, beat %0d)",
                               beat.line, beat.pass, beat.beat));
            if (position == BEATS)
                seq_aligned = 1'b1;
            owe_accesses(seq_line, pass, position % BEATS);
            if (pass == 31) begin
                if (!seq_line.in_pass31) begin
                    seq_line.in_pass31 = 1'b1;
                    expected_lines.push_back(seq_line);
                end
                seq_line.pass31_edge[position % BEATS] = vif.pix_edge;
                seq_line.real_beats                    = position % BEATS + 1;
            end
            seq_line.next_position++;
            if (seq_line.next_position == PSP_PASSES * BEATS) begin
                line_run_ended(0);
                seq_line.complete = 1'b1;
                seq_line          = null;
                seq_state         = SEQ_WAIT_AFTER_LINE;
            end
        endtask

        task start_line(input sample_beat_t beat);
            psp_line line;

            if (!lines_by_id.exists(beat.line) || beat.pass != 0 || beat.beat != 0) begin
                fail("bench: line start on a beat that is not beat 0 of pass 0");
                return;
            end
            line               = lines_by_id[beat.line];
            line.started_at    = $realtime;
            line.next_position = 0;
            seq_line           = line;
            seq_state          = SEQ_IN_LINE;
            line_run_started();
            accept_beat(beat);
        endtask

        task sample_transferred(input sample_beat_t beat);
            int position;
            bit sample_fault;
            bit coef_fault;

            sample_transfers++;
            sample_sent_line     = beat.line;
            sample_sent_position = beat.pass * BEATS + beat.beat;

            if (seq_state == SEQ_IN_LINE) begin
                position = seq_line.next_position;
                if (beat.user === 1'b1) begin
                    record_event(EVENT_SAMPLE_ERROR, 1'b1);
                    abandon_line();
                    start_line(beat);
                    return;
                end
                sample_fault = (beat.last !== (position % BEATS == BEATS - 1));
                coef_fault   = seq_line.coef_fault() && position == seq_line.fault_position();
                if (coef_fault && seq_line.fault == FAULT_COEF_TUSER_MISSING && !seq_aligned)
                    fail("bench: a missing coefficient tuser after lost alignment stalls the engine");
                if (sample_fault || coef_fault) begin
                    if (sample_fault)
                        record_event(EVENT_SAMPLE_ERROR, 1'b1);
                    if (coef_fault)
                        record_event(EVENT_COEF_ERROR, 1'b1);
                    abandon_line();
                    return;
                end
                accept_beat(beat);
            end else if (beat.user === 1'b1) begin
                start_line(beat);
            end else if (seq_state == SEQ_WAIT_AFTER_LINE) begin
                record_event(EVENT_SAMPLE_ERROR, 1'b1);
                seq_state = SEQ_WAIT_QUIET;
            end
        endtask

        // =====================================================================
        // Configuration of a line
        // =====================================================================

        // The pixel domain may hold any version written within CONFIG_BOUND
        // before the line started, or the newest one written before that.
        function void choose_candidates(input psp_line line);
            realtime window_end;
            int      base;
            int      first_enabled;

            base = 0;
            foreach (versions[i])
                if (versions[i].written_at <= line.started_at - CONFIG_BOUND)
                    base = i;

            window_end = line.started_at + 4.0 * pix_period_ns * 1ns;
            first_enabled = -1;
            for (int i = 0; i < versions.size(); i++) begin
                if (versions[i].written_at <= line.started_at)
                    first_enabled = versions[i].enable ? i : -1;
            end
            if (first_enabled < 0) begin
                foreach (versions[i]) begin
                    if (versions[i].written_at > line.started_at && versions[i].enable) begin
                        window_end = versions[i].written_at + CONFIG_BOUND;
                        break;
                    end
                end
            end

            line.candidates.delete();
            for (int i = base; i < versions.size(); i++)
                if (versions[i].written_at <= window_end && versions[i].enable)
                    line.candidates.push_back(versions[i]);
            while (line.candidates.size() > 60)
                void'(line.candidates.pop_front());
            line.candidate_mask = (longint'(1) << line.candidates.size()) - 1;
            line.config_chosen  = 1'b1;
            if (line.candidates.size() == 0)
                fail($sformatf("line %0d started while no written configuration enabled the engine", line.id));
        endfunction

        // =====================================================================
        // Output sink and monitor
        // =====================================================================

        int      sink_ready_pct       = 100;
        bit      sink_force_low       = 1'b0;
        int      out_beat             = 0;
        longint  out_offered_edge     = -1;
        longint  last_stall_edge      = -1000000;
        int      max_latency          = 0;
        int      min_latency          = 1 << 30;
        bit      track_line_cycles    = 1'b0;
        longint  previous_line_start  = -1;
        int      max_line_cycles      = 0;
        int      output_lines         = 0;

        task check_height_beat();
            psp_line     line;
            logic [23:0] expected [2];
            logic [23:0] actual [2];
            longint      kept;
            int          latency;
            bit          exact;

            if (expected_lines.size() == 0) begin
                fail($sformatf("height beat %h with no line due", vif.m_height_tdata));
                return;
            end
            line     = expected_lines[0];

            if (vif.m_height_tuser !== (out_beat == 0) || vif.m_height_tlast !== (out_beat == BEATS - 1))
                fail($sformatf("line %0d beat %0d: tuser %b, tlast %b", line.id, out_beat, vif.m_height_tuser,
                               vif.m_height_tlast));

            if (out_beat == 0) begin
                line.output_start_edge = out_offered_edge;
                if (track_line_cycles && previous_line_start >= 0
                    && out_offered_edge - previous_line_start > max_line_cycles)
                    max_line_cycles = int'(out_offered_edge - previous_line_start);
                previous_line_start = out_offered_edge;
            end

            actual[0] = vif.m_height_tdata[23:0];
            actual[1] = vif.m_height_tdata[47:24];
            if (out_beat < line.real_beats) begin
                if (!line.config_chosen)
                    choose_candidates(line);
                kept = 0;
                for (int k = 0; k < line.candidates.size(); k++) begin
                    if (line.candidate_mask[k]) begin
                        line.expected_pixel(2 * out_beat, line.candidates[k], iterations, expected[0]);
                        line.expected_pixel(2 * out_beat + 1, line.candidates[k], iterations, expected[1]);
                        if (expected[0] === actual[0] && expected[1] === actual[1])
                            kept[k] = 1'b1;
                    end
                end
                if (kept == 0 && line.candidate_mask != 0) begin
                    for (int k = 0; k < line.candidates.size(); k++) begin
                        if (line.candidate_mask[k]) begin
                            line.expected_pixel(2 * out_beat, line.candidates[k], iterations, expected[0]);
                            line.expected_pixel(2 * out_beat + 1, line.candidates[k], iterations, expected[1]);
                            break;
                        end
                    end
                    fail($sformatf("line %0d beat %0d: {confidence, height} %h %h, expected %h %h (%0d configurations tried)",
                                   line.id, out_beat, actual[1], actual[0], expected[1], expected[0],
                                   line.candidates.size()));
                end
                line.candidate_mask = kept;

                latency = int'(out_offered_edge - line.pass31_edge[out_beat]);
                exact   = last_stall_edge < line.pass31_edge[0] - 100;
                if (latency > max_latency)
                    max_latency = latency;
                if (latency < min_latency)
                    min_latency = latency;
                if ((exact && latency != LATENCY) || latency < LATENCY)
                    fail($sformatf("line %0d beat %0d: latency %0d cycles", line.id, out_beat, latency));
            end else if (!line.complete) begin
                fail($sformatf("line %0d beat %0d leaves before its last sample beat", line.id, out_beat));
            end else if (actual[0] !== 24'h0 || actual[1] !== 24'h0) begin
                fail($sformatf("line %0d filler beat %0d carries %h", line.id, out_beat, vif.m_height_tdata));
            end

            out_beat++;
            if (out_beat == BEATS) begin
                record_event(EVENT_LINE_DONE, 1'b1);
                line_done_total++;
                last_line_done_at = $realtime;
                output_lines++;
                out_beat = 0;
                void'(expected_lines.pop_front());
            end
        endtask

        // =====================================================================
        // Stream rules and reset behaviour at the pixel ports
        // =====================================================================

        bit     checks_armed      = 1'b0;
        bit     pix_in_reset      = 1'b0;
        longint pix_release_edge  = -1000;
        bit     pix_reset_seen    = 1'b0;
        longint last_progress_edge = 0;

        logic        previous_sample_stalled = 1'b0;
        logic [33:0] previous_sample_payload;
        logic        previous_coef_stalled = 1'b0;
        logic [65:0] previous_coef_payload;
        logic        previous_height_stalled = 1'b0;
        logic [49:0] previous_height_payload;

        task watch_pixel_ports();
            logic sample_fire;
            logic coef_fire;
            logic height_fire;

            forever begin
                @(vif.pix_sample);
                sample_fire = vif.s_sample_tvalid === 1'b1 && vif.s_sample_tready === 1'b1;
                coef_fire   = vif.s_coef_tvalid === 1'b1 && vif.s_coef_tready === 1'b1;
                height_fire = vif.m_height_tvalid === 1'b1 && vif.m_height_tready === 1'b1;

                if (checks_armed) begin
                    if ($isunknown({vif.s_sample_tready, vif.s_coef_tready, vif.m_height_tvalid}))
                        fail($sformatf("unknown stream control: s_sample_tready %b, s_coef_tready %b, m_height_tvalid %b",
                                       vif.s_sample_tready, vif.s_coef_tready, vif.m_height_tvalid));
                    if (vif.m_height_tvalid === 1'b1 && $isunknown({vif.m_height_tdata, vif.m_height_tlast, vif.m_height_tuser}))
                        fail($sformatf("unknown height beat %h", vif.m_height_tdata));

                    // No transfer while in reset or before the synchronizer releases
                    if (pix_in_reset || vif.pix_edge - pix_release_edge <= 3) begin
                        if (vif.s_sample_tready !== 1'b0 || vif.s_coef_tready !== 1'b0)
                            fail($sformatf("tready high %0d edges after the pixel reset", vif.pix_edge - pix_release_edge));
                    end
                    if (pix_in_reset && vif.m_height_tvalid !== 1'b0)
                        fail("m_height_tvalid high during the pixel reset");

                    // Payloads held while stalled
                    if (previous_sample_stalled && !pix_reset_seen
                        && (vif.s_sample_tvalid !== 1'b1 || {vif.s_sample_tdata, vif.s_sample_tlast, vif.s_sample_tuser} !== previous_sample_payload))
                        fail("sample source changed a stalled beat");
                    if (previous_coef_stalled && !pix_reset_seen
                        && (vif.s_coef_tvalid !== 1'b1 || {vif.s_coef_tdata, vif.s_coef_tlast, vif.s_coef_tuser} !== previous_coef_payload))
                        fail("coefficient source changed a stalled beat");
                    if (previous_height_stalled && !pix_reset_seen) begin
                        if (vif.m_height_tvalid !== 1'b1)
                            fail("m_height_tvalid withdrawn before the transfer");
                        else if ({vif.m_height_tdata, vif.m_height_tlast, vif.m_height_tuser} !== previous_height_payload)
                            fail("height beat changed while stalled");
                    end
                end
                previous_sample_stalled = vif.s_sample_tvalid === 1'b1 && !sample_fire;
                previous_sample_payload = {vif.s_sample_tdata, vif.s_sample_tlast, vif.s_sample_tuser};
                previous_coef_stalled   = vif.s_coef_tvalid === 1'b1 && !coef_fire;
                previous_coef_payload   = {vif.s_coef_tdata, vif.s_coef_tlast, vif.s_coef_tuser};
                previous_height_stalled = vif.m_height_tvalid === 1'b1 && !height_fire;
                previous_height_payload = {vif.m_height_tdata, vif.m_height_tlast, vif.m_height_tuser};
                pix_reset_seen          = 1'b0;

                if (vif.m_height_tvalid === 1'b1 && vif.m_height_tready !== 1'b1) begin
                    last_stall_edge = vif.pix_edge;
                    stall_edges++;
                end
                if (vif.m_height_tvalid === 1'b1 && out_offered_edge < 0)
                    out_offered_edge = vif.pix_edge;

                if (sample_fire) begin
                    sample_presenting = 1'b0;
                    sample_transferred(sample_current);
                end
                if (coef_fire)
                    coef_presenting = 1'b0;
                if (height_fire) begin
                    check_height_beat();
                    out_offered_edge = -1;
                end
                if (sample_fire || coef_fire || height_fire)
                    last_progress_edge = vif.pix_edge;
            end
        endtask

        // =====================================================================
        // APB master
        // =====================================================================

        apb_request_t apb_requests [$];
        apb_result_t  apb_results [$];
        int           apb_issued    = 0;
        int           apb_completed = 0;
        bit           apb_active    = 1'b0;
        bit           apb_access    = 1'b0;
        apb_request_t apb_current;
        int           apb_waits     = 0;
        bit           apb_in_reset  = 1'b0;
        longint       apb_release_edge = -1000;

        function bit mapped(input logic [11:0] address);
            return address[1:0] == 2'b00 && address <= REG_LINE_COUNT;
        endfunction

        int reads_checked   = 0;
        int status_reads    = 0;
        int running_decided = 0;
        int running_reads_in_fill = 0;

        // Read data is sampled one edge before the transfer completes
        function void check_read(input logic [11:0] address, input logic [31:0] data, input realtime at);
            logic [31:0] expected;
            bit          must;
            bit          may;
            int          least;
            int          most;

            case (address)
                REG_ID:         expected = ID_VALUE;
                REG_CTRL:       expected = {31'b0, reg_ctrl[0]};
                REG_IRQ_ENABLE: expected = {29'b0, reg_irq_enable[2:0]};
                REG_RATIO:      expected = {16'b0, reg_ratio[15:0]};
                REG_WEIGHT:     expected = {12'b0, reg_weight[19:0]};
                REG_LINE_COUNT: begin
                    line_count_range(at, least, most);
                    if (data < least || data > most)
                        fail($sformatf("LINE_COUNT reads %0d, expected %0d to %0d", data, least, most));
                    return;
                end
                REG_IRQ_STATUS, REG_STATUS: begin
                    for (int kind = 0; kind < 3; kind++) begin
                        int position;

                        // STATUS shows the two error bits one place higher
                        if (address == REG_STATUS && kind == EVENT_LINE_DONE)
                            continue;
                        position = (address == REG_STATUS) ? kind + 1 : kind;
                        irq_bit_range(kind, at, must, may);
                        if ((must && data[position] !== 1'b1) || (!may && data[position] !== 1'b0))
                            fail($sformatf("%s bit %0d reads %b", (address == REG_STATUS) ? "STATUS" : "IRQ_STATUS",
                                           position, data[position]));
                    end
                    if (address == REG_IRQ_STATUS && data[31:3] !== 29'b0)
                        fail($sformatf("IRQ_STATUS reads %h", data));
                    if (address == REG_STATUS) begin
                        if (data[31:4] !== 28'b0)
                            fail($sformatf("STATUS reads %h", data));
                        running_range(at, must, may);
                        status_reads++;
                        running_decided += must || !may;
                        if ((must && data[0] !== 1'b1) || (!may && data[0] !== 1'b0))
                            fail($sformatf("STATUS.RUNNING reads %b", data[0]));
                        pixel_reset_range(at, must, may);
                        if ((must && data[1] !== 1'b1) || (!may && data[1] !== 1'b0))
                            fail($sformatf("STATUS.PIXEL_RESET reads %b", data[1]));
                    end
                    return;
                end
                default:        expected = 32'h0;
            endcase
            if (data !== expected)
                fail($sformatf("register %h reads %h, expected %h", address, data, expected));
        endfunction

        function void apply_write(input logic [11:0] address, input logic [31:0] data, input realtime at);
            case (address)
                REG_CTRL: begin
                    reg_ctrl = {31'b0, data[0]};
                    add_version(at);
                end
                REG_IRQ_STATUS: begin
                    for (int kind = 0; kind < 3; kind++)
                        if (data[kind])
                            bit_cleared_at[kind] = at;
                    irq_inputs_changed_at = at;
                end
                REG_IRQ_ENABLE: begin
                    reg_irq_enable        = {29'b0, data[2:0]};
                    irq_inputs_changed_at = at;
                end
                REG_RATIO: begin
                    reg_ratio = {16'b0, data[15:0]};
                    add_version(at);
                end
                REG_WEIGHT: begin
                    reg_weight = {12'b0, data[19:0]};
                    add_version(at);
                end
                REG_LINE_COUNT: count_cleared_at = at;
                default: ;
            endcase
        endfunction

        task drive_apb();
            forever begin
                @(negedge vif.pclk);
                if (apb_in_reset) begin
                    vif.psel    = 1'b0;
                    vif.penable = 1'b0;
                end else if (apb_active && !apb_access) begin
                    vif.penable = 1'b1;
                    apb_access  = 1'b1;
                end else if (!apb_active) begin
                    if (apb_requests.size() != 0
                        && (apb_requests[0].complete_at < 0 || apb_requests[0].complete_at - 2 <= vif.pclk_edge)) begin
                        apb_current = apb_requests.pop_front();
                        if (apb_current.complete_at >= 0 && apb_current.complete_at - 2 != vif.pclk_edge)
                            fail("bench: timed APB transfer issued late");
                        apb_active  = 1'b1;
                        apb_access  = 1'b0;
                        apb_waits   = 0;
                        vif.psel    = 1'b1;
                        vif.penable = 1'b0;
                        vif.pwrite  = apb_current.write;
                        vif.paddr   = apb_current.address;
                        vif.pwdata  = apb_current.write ? apb_current.data : 32'bx;
                    end else begin
                        vif.psel    = 1'b0;
                        vif.penable = 1'b0;
                        vif.pwrite  = 1'bx;
                        vif.paddr   = 12'bx;
                        vif.pwdata  = 32'bx;
                    end
                end
            end
        endtask

        task watch_apb_ports();
            apb_result_t result;
            bit          must;
            bit          may;
            bit          irq_must;
            bit          irq_may;

            forever begin
                @(vif.pclk_sample);
                if (vif.irq === 1'b1 && irq_previous !== 1'b1)
                    irq_rise_edge = vif.pclk_edge;
                irq_previous = vif.irq;

                if (checks_armed) begin
                    if ($isunknown({vif.pready, vif.irq}))
                        fail($sformatf("unknown APB output: pready %b, irq %b", vif.pready, vif.irq));
                    // In test mode the reset releases at once
                    if ((apb_in_reset || (!test_mode_on && vif.pclk_edge - apb_release_edge <= 3)) && vif.pready !== 1'b0)
                        fail($sformatf("pready high %0d edges after the APB reset", vif.pclk_edge - apb_release_edge));
                    if (apb_in_reset && vif.irq !== 1'b0)
                        fail("irq high during the APB reset");

                    // irq is the registered OR of IRQ_STATUS and IRQ_ENABLE
                    if (!apb_in_reset && vif.pclk_edge - apb_release_edge > 3
                        && $realtime - irq_inputs_changed_at > 3.0 * pclk_period_ns * 1ns) begin
                        irq_must = 1'b0;
                        irq_may  = 1'b0;
                        for (int kind = 0; kind < 3; kind++) begin
                            if (reg_irq_enable[kind]) begin
                                irq_bit_range(kind, $realtime - pclk_period_ns * 1ns, must, may);
                                irq_must |= must;
                                irq_bit_range(kind, $realtime, must, may);
                                irq_may |= may;
                            end
                        end
                        if ((irq_must && vif.irq !== 1'b1) || (!irq_may && vif.irq !== 1'b0))
                            fail($sformatf("irq is %b", vif.irq));
                    end
                end

                if (apb_active && apb_access && !apb_in_reset) begin
                    if (vif.pready === 1'b1) begin
                        if ($isunknown(vif.pslverr) || (!apb_current.write && $isunknown(vif.prdata)))
                            fail($sformatf("unknown APB response: pslverr %b, prdata %h", vif.pslverr, vif.prdata));
                        if (vif.pslverr !== !mapped(apb_current.address))
                            fail($sformatf("pslverr %b at address %h", vif.pslverr, apb_current.address));
                        if (apb_waits != 0 && (test_mode_on || vif.pclk_edge - apb_release_edge > 8))
                            fail($sformatf("APB transfer at %h took %0d wait states", apb_current.address, apb_waits));
                        if (!apb_current.write) begin
                            reads_checked++;
                            check_read(apb_current.address, vif.prdata, $realtime - pclk_period_ns * 1ns);
                        end
                        if (apb_current.write && mapped(apb_current.address))
                            apply_write(apb_current.address, apb_current.data, $realtime);
                        result.data       = vif.prdata;
                        result.error      = vif.pslverr;
                        result.edge_index = vif.pclk_edge;
                        result.aborted    = 1'b0;
                        result.waits      = apb_waits;
                        apb_results.push_back(result);
                        apb_completed++;
                        ->vif.apb_done;
                        apb_active = 1'b0;
                        apb_access = 1'b0;
                    end else begin
                        apb_waits++;
                        if (apb_waits > 40) begin
                            fail($sformatf("APB transfer at %h never completes", apb_current.address));
                            result.aborted = 1'b1;
                            apb_results.push_back(result);
                            apb_completed++;
                            ->vif.apb_done;
                            apb_active = 1'b0;
                            apb_access = 1'b0;
                        end
                    end
                end
            end
        endtask

        // Returns the result of one transfer. complete_at names the pclk edge
        // at which it must complete, or is -1.
        task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input longint complete_at, output apb_result_t result);
            apb_request_t request;
            int           ticket;

            request.write       = write;
            request.address     = address;
            request.data        = data;
            request.complete_at = complete_at;
            ticket              = apb_issued;
            apb_issued++;
            apb_requests.push_back(request);
            while (apb_completed <= ticket)
                @(vif.apb_done);
            result = apb_results.pop_front();
        endtask

        task apb_write(input logic [11:0] address, input logic [31:0] data);
            apb_result_t result;

            apb_transfer(1'b1, address, data, -1, result);
        endtask

        task apb_read(input logic [11:0] address, output logic [31:0] data);
            apb_result_t result;

            apb_transfer(1'b0, address, 32'h0, -1, result);
            data = result.data;
        endtask

        task apb_check(input logic [11:0] address);
            logic [31:0] data;

            apb_read(address, data);
        endtask

        // Background reads of every register, checked against the model
        bit apb_background = 1'b0;

        task run_apb_background();
            logic [11:0] address;

            forever begin
                if (apb_background && !apb_in_reset && apb_requests.size() == 0 && !apb_active) begin
                    address = 12'(4 * $urandom_range(9, 0));
                    apb_check(address);
                end
                repeat ($urandom_range(60, 10)) @(negedge vif.pclk);
            end
        endtask

        // =====================================================================
        // Resets
        // =====================================================================

        function void pixel_reset_asserted();
            pixel_reset_t pixel_reset;

            pix_in_reset   = 1'b1;
            pix_reset_seen = 1'b1;
            psp_memory_schedule_pkg::forget_all();
            pixel_reset.asserted = $realtime;
            pixel_reset.released = -1.0;
            pixel_resets.push_back(pixel_reset);
            line_run_ended(0);
            if (line_runs.size() != 0 && line_runs[line_runs.size() - 1].fill_cut < 0)
                line_runs[line_runs.size() - 1].fill_cut = $realtime;
            fillers_due = 0;

            // The running line and every pixel in flight are lost
            seq_line    = null;
            seq_state   = SEQ_WAIT_QUIET;
            seq_aligned = 1'b0;
            expected_lines.delete();
            out_beat         = 0;
            out_offered_edge = -1;

            // Faults still inside the input slice may be lost with it
            foreach (events[i])
                if (events[i].kind != EVENT_LINE_DONE && events[i].at > $realtime - 8.0 * pix_period_ns * 1ns)
                    events[i].certain = 1'b0;
        endfunction

        function void pixel_reset_released();
            pix_in_reset     = 1'b0;
            pix_release_edge = vif.pix_edge;
            pixel_resets[pixel_resets.size() - 1].released = $realtime;
        endfunction

        function void apb_reset_asserted();
            apb_result_t aborted;

            apb_in_reset = 1'b1;
            reset_registers();
            apb_reset_from.push_back($realtime);
            if (apb_active) begin
                aborted.data       = 32'h0;
                aborted.error      = 1'b1;
                aborted.edge_index = vif.pclk_edge;
                aborted.aborted    = 1'b1;
                aborted.waits      = 0;
                apb_results.push_back(aborted);
                apb_completed++;
                ->vif.apb_done;
                apb_active = 1'b0;
                apb_access = 1'b0;
            end
        endfunction

        function void apb_reset_released();
            apb_in_reset     = 1'b0;
            apb_release_edge = vif.pclk_edge;
            apb_reset_to.push_back($realtime);
            count_cleared_at = $realtime;
            for (int kind = 0; kind < 3; kind++)
                bit_cleared_at[kind] = $realtime;
            irq_inputs_changed_at = $realtime;
            add_version($realtime);
        endfunction

        // Resets reach the design half a nanosecond after a falling edge of
        // pix_clk, away from every edge of both clocks. which: 1 pixel,
        // 2 APB, 3 both.
        task pulse_reset(input int which, input realtime length);
            @(negedge vif.pix_clk);
            #(0.25ns);
            if (which[0])
                vif.pix_rst_n = 1'b0;
            if (which[1])
                vif.presetn = 1'b0;
            #(0.25ns);
            if (which[0])
                pixel_reset_asserted();
            if (which[1])
                apb_reset_asserted();

            #(length - 0.25ns);
            if (which[0])
                vif.pix_rst_n = 1'b1;
            if (which[1])
                vif.presetn = 1'b1;
            #(0.25ns);
            if (which[0])
                pixel_reset_released();
            if (which[1])
                apb_reset_released();
        endtask

        // =====================================================================
        // Test steps
        // =====================================================================

        function logic [19:0] random_weight();
            return {4'($urandom_range(11, 6)), 16'($urandom_range(2048, 128))};
        endfunction

        function logic [15:0] random_ratio();
            return 16'($urandom_range(16'hF000, 16'h1000));
        endfunction

        task configure(input logic enable, input logic [15:0] ratio, input logic [19:0] weight);
            apb_write(REG_RATIO, {16'b0, ratio});
            apb_write(REG_WEIGHT, {12'b0, weight});
            apb_write(REG_CTRL, {31'b0, enable});
        endtask

        task wait_ns(input real ns);
            #(ns * 1ns);
        endtask

        task wait_pix(input int cycles);
            repeat (cycles) @(posedge vif.pix_clk);
        endtask

        // Until the sample source has transferred the beat at pass, beat of a line
        task wait_position(input int id, input int pass, input int beat);
            while (!(sample_sent_line > id || (sample_sent_line == id && sample_sent_position >= pass * BEATS + beat)))
                @(posedge vif.pix_clk);
        endtask

        // Until every queued beat has gone and every expected line has left
        task wait_idle();
            do
                @(posedge vif.pix_clk);
            while (sample_queue.size() != 0 || sample_presenting || coef_queue.size() != 0 || coef_presenting
                   || seq_line != null || expected_lines.size() != 0);
            wait_pix(20);
        endtask

        // The run starts with both resets held for their minimum length.
        // From a random start state a register takes its reset value only
        // at the first clock edge in simulation, so the checks start after
        // two edges of each clock.
        task start_run();
            sample_hold = 1'b1;
            pixel_reset_asserted();
            apb_reset_asserted();
            #(RESET_MIN / 2);
            checks_armed                   = 1'b1;
            psp_memory_schedule_pkg::armed = 1'b1;
            #(RESET_MIN / 2 - 0.25ns);
            vif.pix_rst_n = 1'b1;
            vif.presetn   = 1'b1;
            #(0.25ns);
            pixel_reset_released();
            apb_reset_released();
        endtask

        task clear_irq_status();
            apb_write(REG_IRQ_STATUS, 32'h7);
        endtask

        task progress_watchdog();
            forever begin
                @(negedge vif.pix_clk);
                if (vif.pix_edge - last_progress_edge > 30000 && !pix_in_reset
                    && (sample_queue.size() != 0 || sample_presenting || expected_lines.size() != 0)
                    && !sample_hold) begin
                    fail($sformatf("no stream transfer for %0d cycles (line %0d, sample queue %0d, lines due %0d)",
                                   vif.pix_edge - last_progress_edge, seq_line == null ? -1 : seq_line.id,
                                   sample_queue.size(), expected_lines.size()));
                    finish_bench();
                end
            end
        endtask

        // =====================================================================
        // Tests
        // =====================================================================

        // ---------------------------------------------------------------------
        // Sustained workload
        // ---------------------------------------------------------------------

        task test_workload();
            logic [15:0] ratio;
            logic [19:0] weight;

            // +weight sets WEIGHT in place of its random draw. WEIGHT is drawn
            // ahead of RATIO, the order in which the sign-off simulator took
            // them before, so the recorded workload stays the same.
            weight = random_weight();
            ratio  = random_ratio();
            void'($value$plusargs("weight=%h", weight));
            configure(1'b1, ratio, weight);
            wait_ns(300);
            track_line_cycles = 1'b1;
            for (int i = 0; i < 4; i++)
                send_line(new_line(15, 10));
            apb_background = 1'b1;
            sample_hold    = 1'b0;
            wait_idle();
            apb_background = 1'b0;
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
            apb_check(REG_IRQ_STATUS);

            $display("FIGURE line_cycles %0d", max_line_cycles);
            $display("FIGURE latency_cycles %0d", max_latency);
            if (max_line_cycles != LINE_CYCLES)
                fail($sformatf("lines start %0d cycles apart, expected %0d", max_line_cycles, LINE_CYCLES));
            if (max_latency != LATENCY || min_latency != LATENCY)
                fail($sformatf("latency %0d to %0d cycles, expected %0d", min_latency, max_latency, LATENCY));
            if (output_lines != 4)
                fail($sformatf("%0d lines left, expected 4", output_lines));
        endtask

        // ---------------------------------------------------------------------
        // Random stalls on all three streams
        // ---------------------------------------------------------------------

        bit stalls_running = 1'b0;

        task vary_stalls();
            int choice;

            while (stalls_running) begin
                choice          = $urandom_range(5, 0);
                sink_ready_pct  = (choice == 0) ? 0 : (choice == 1) ? 20 : (choice == 2) ? 50 : (choice < 5) ? 80 : 100;
                sample_idle_pct = $urandom_range(60, 0);
                coef_idle_pct   = $urandom_range(70, 0);
                wait_pix($urandom_range(400, 10));
            end
            sink_ready_pct  = 100;
            sample_idle_pct = 0;
            coef_idle_pct   = 0;
        endtask

        task test_stalls();
            int lines_before;

            // Random stalls on the three streams
            configure(1'b1, random_ratio(), random_weight());
            for (int i = 0; i < 4; i++)
                send_line(new_line(10, 10));
            apb_background = 1'b1;
            stalls_running = 1'b1;
            fork
                vary_stalls();
            join_none
            sample_hold = 1'b0;
            wait_idle();
            stalls_running = 1'b0;
            apb_background = 1'b0;
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
            if (output_lines != 4)
                fail($sformatf("%0d lines left after random stalls, expected 4", output_lines));

            // Output stalls at every beat of the pass-31 output
            lines_before = output_lines;
            configure(1'b1, random_ratio(), random_weight());
            wait_ns(400);
            for (int i = 0; i < 8; i++)
                send_line(new_line(10, 10));
            pattern_running = 1'b1;
            fork
                run_stall_pattern(lines_before);
            join_none
            wait_idle();
            pattern_running = 1'b0;
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
            if (output_lines - lines_before != 8)
                fail($sformatf("%0d lines left after output stalls, expected 8", output_lines - lines_before));
        endtask

        // ---------------------------------------------------------------------
        // Output stalls at every beat around pass 31
        // ---------------------------------------------------------------------

        // Line n stalls the beats whose index is n modulo 8, for one to four
        // cycles, so that across eight lines a stall starts at every beat while
        // the reads of pass 31 are in flight. Line 7 also stalls for 300 cycles
        // at beat 247, across the start of the next line. Line 3 holds its
        // last beat until the first beat of line 4 has waited behind it in the
        // output slice for a few cycles.
        bit pattern_running = 1'b0;

        task run_stall_pattern(input int first_line);
            int remaining;
            int stalled_beat;
            int stalled_line;
            int phase;
            bit holding_gap;
            int gap_line;
            int gap_cycles;

            remaining    = 0;
            stalled_beat = -1;
            stalled_line = -1;
            holding_gap  = 1'b0;
            gap_line     = -1;
            gap_cycles   = 0;
            while (pattern_running) begin
                @(posedge vif.pix_clk);
                #1ns;
                phase = (output_lines - first_line) % 8;
                if (remaining == 0 && vif.m_height_tvalid === 1'b1 && out_beat % 8 == phase
                    && (out_beat != stalled_beat || output_lines != stalled_line)) begin
                    stalled_beat = out_beat;
                    stalled_line = output_lines;
                    remaining    = 1 + (out_beat / 8) % 4;
                    if (phase == 7 && out_beat == 247)
                        remaining = 300;
                end

                // Last beat of line 3 held across the gap to line 4
                if (gap_line < 0 && phase == 3 && out_beat == BEATS - 1 && vif.m_height_tvalid === 1'b1) begin
                    holding_gap = 1'b1;
                    gap_line    = expected_lines[0].id + 1;
                end
                if (holding_gap) begin
                    if (sample_sent_line == gap_line && sample_sent_position >= 31 * BEATS)
                        gap_cycles++;
                    holding_gap = gap_cycles <= LATENCY + 8;
                end

                sink_force_low = remaining > 0 || holding_gap;
                if (remaining > 0)
                    remaining--;
            end
            sink_force_low = 1'b0;
            if (gap_line < 0)
                fail("bench: the last beat of line 3 was not held across the gap");
        endtask

        // ---------------------------------------------------------------------
        // Framing faults
        // ---------------------------------------------------------------------

        // A faulty line and a good line after it. With cut set the frame store
        // stops the faulty line after the faulty beat, otherwise it sends the
        // rest, which the engine must drop without a further error.
        task fault_case(input fault_t fault, input int pass, input int view, input int beat, input bit cut,
                        input int stale_next, input int expect_lines);
            psp_line faulty;
            psp_line next;
            int      lines_before;
            int      errors_before;
            int      errors_after;

            lines_before  = output_lines;
            errors_before = 0;
            errors_after  = 0;
            foreach (events[i])
                errors_before += (events[i].kind != EVENT_LINE_DONE);

            faulty                 = new_line(10, 10);
            faulty.fault           = fault;
            faulty.fault_pass      = pass;
            faulty.fault_view      = view;
            faulty.fault_beat      = beat;
            faulty.cut_after_fault = cut;
            next                   = new_line(10, 10);
            next.stale_coef_beats  = stale_next;
            send_line(faulty);
            send_line(next);
            sample_hold = 1'b0;

            // STATUS.RUNNING holds while the fillers of a line abandoned in
            // pass 31 are issued: read it half-way through them
            if (pass == 31 && BEATS - beat >= 64) begin
                wait_position(faulty.id, pass, beat);
                wait_ns((BEATS - beat) / 2 * pix_period_ns);
                running_reads_in_fill++;
                apb_check(REG_STATUS);
            end

            // Errors raised by the dropped remains of the line would show here
            if (!cut && fault != FAULT_EARLY_TUSER) begin
                wait_position(faulty.id, faulty.fault_position() / BEATS + 1, 100);
                wait_ns(500);
                clear_irq_status();
            end

            wait_idle();
            wait_ns(500);
            apb_check(REG_IRQ_STATUS);
            apb_check(REG_STATUS);
            clear_irq_status();

            foreach (events[i])
                errors_after += (events[i].kind != EVENT_LINE_DONE);
            if (errors_after == errors_before)
                fail($sformatf("bench: fault %s raised no error in the model", fault.name()));
            if (output_lines - lines_before != expect_lines)
                fail($sformatf("fault %s: %0d lines left, expected %0d", fault.name(), output_lines - lines_before,
                               expect_lines));
        endtask

        task test_framing();
            psp_line good;
            int      lines_before;

            configure(1'b1, random_ratio(), random_weight());
            apb_write(REG_IRQ_ENABLE, 32'h6);
            apb_background = 1'b1;

            fault_case(FAULT_SAMPLE_TLAST_EARLY, 0, 0, 10, 1'b0, 0, 1);
            fault_case(FAULT_SAMPLE_TLAST_MISSING, 13, 0, 255, 1'b1, 0, 1);
            fault_case(FAULT_SAMPLE_TLAST_EARLY, 31, 0, 100, 1'b0, 0, 2);
            fault_case(FAULT_SAMPLE_TLAST_MISSING, 31, 0, 255, 1'b1, 0, 2);
            fault_case(FAULT_EARLY_TUSER, 20, 0, 100, 1'b0, 0, 1);
            fault_case(FAULT_EARLY_TUSER, 31, 0, 50, 1'b0, 0, 2);
            fault_case(FAULT_COEF_SHORT_BLOCK, 0, 2, 0, 1'b1, 0, 1);
            fault_case(FAULT_COEF_TLAST_MISSING, 0, 0, 0, 1'b1, 0, 1);
            fault_case(FAULT_COEF_TUSER_EXTRA, 0, 1, 0, 1'b1, 0, 1);
            fault_case(FAULT_COEF_TUSER_MISSING, 0, 0, 0, 1'b1, 0, 1);
            fault_case(FAULT_BOTH_TLAST, 0, 3, 30, 1'b1, 5, 1);

            // A beat without tuser after a line that ended normally
            lines_before = output_lines;
            good = new_line(10, 10);
            good.extra_beats_after = 3;
            send_line(good);
            send_line(new_line(10, 10));
            wait_idle();
            wait_ns(500);
            apb_check(REG_IRQ_STATUS);
            apb_check(REG_STATUS);
            if (output_lines - lines_before != 2)
                fail($sformatf("extra beats after a line: %0d lines left, expected 2", output_lines - lines_before));
        endtask

        // ---------------------------------------------------------------------
        // Coefficient faults and pixel resets in each view
        // ---------------------------------------------------------------------

        task test_coef_faults();
            psp_line line;
            fault_t  kinds [4];
            int      pass;
            int      lines_before;

            kinds[0] = FAULT_COEF_SHORT_BLOCK;
            kinds[1] = FAULT_COEF_TLAST_MISSING;
            kinds[2] = FAULT_COEF_TUSER_EXTRA;
            kinds[3] = FAULT_COEF_SHORT_BLOCK;
            configure(1'b1, random_ratio(), random_weight());
            apb_background = 1'b1;

            // A line abandoned in pass 0 before its blocks are offered
            fault_case(FAULT_SAMPLE_TLAST_EARLY, 0, 0, 77, 1'b0, 0, 1);

            for (int view = 0; view < PSP_VIEWS; view++) begin
                fault_case(kinds[view], 0, view, 17, view % 2 == 0, 0, 1);

                // Pixel reset inside the view, then a line on the register values
                configure(1'b1, random_ratio(), random_weight());
                wait_ns(400);
                lines_before = output_lines;
                line = new_line(10, 10);
                send_line(line);
                sample_hold = 1'b0;
                pass = (view == 0) ? 0 : 8 * view + $urandom_range(7, 0);
                wait_position(line.id, pass, $urandom_range(200, 20));
                pulse_reset(1, RESET_MIN);
                if (view % 2 == 1)
                    drop_line(line.id);
                send_line(new_line(10, 10));
                wait_idle();
                if (output_lines - lines_before != 1)
                    fail($sformatf("pixel reset in view %0d: %0d lines left, expected 1", view,
                                   output_lines - lines_before));
            end
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
        endtask

        // ---------------------------------------------------------------------
        // Each reset alone and both together
        // ---------------------------------------------------------------------

        task expect_register_values();
            apb_check(REG_ID);
            apb_check(REG_CTRL);
            apb_check(REG_IRQ_ENABLE);
            apb_check(REG_RATIO);
            apb_check(REG_WEIGHT);
            apb_check(REG_LINE_COUNT);
            apb_check(REG_IRQ_STATUS);
        endtask

        // One line with a reset of the given kind at a random point inside it.
        // The line gives no output when the pixel side is reset.
        task reset_during_line(input int which, input bit drop);
            psp_line     line;
            apb_result_t result;

            line = new_line(10, 10);
            send_line(line);
            sample_hold = 1'b0;
            wait_position(line.id, $urandom_range(30, 1), $urandom_range(255, 0));
            if (which == 1) begin
                // A register access that runs across the pixel reset
                fork
                    apb_transfer(1'b0, REG_RATIO, 32'h0, -1, result);
                join_none
                wait_ns($urandom_range(20, 0));
            end
            pulse_reset(which, RESET_MIN);
            if (drop && which[0])
                drop_line(line.id);
        endtask

        // An access in the first APB cycle after presetn rises
        task apb_reset_with_first_access(input logic [31:0] irq_enable);
            apb_result_t result;
            psp_line     line;

            line = new_line(10, 10);
            send_line(line);
            sample_hold = 1'b0;
            wait_position(line.id, $urandom_range(20, 2), $urandom_range(255, 0));
            fork
                begin
                    while (!apb_in_reset)
                        @(vif.pclk_sample);
                    apb_transfer(1'b1, REG_IRQ_ENABLE, irq_enable, -1, result);
                end
            join_none
            pulse_reset(2, RESET_MIN);
            wait_ns(200);

            // Registers are at reset values while the line finishes on its copy
            apb_check(REG_LINE_COUNT);
            apb_check(REG_CTRL);
            apb_check(REG_RATIO);
            apb_check(REG_WEIGHT);
            apb_check(REG_IRQ_ENABLE);
        endtask

        // With ENABLE at 0 in the pixel domain a waiting line takes at most the
        // two beats of the input slice
        task expect_engine_stopped(input int cycles);
            longint count_before;

            if (sample_presenting ? !sample_current.user : (sample_queue.size() == 0 || !sample_queue[0].user))
                fail("bench: the stream does not start with a line start");
            count_before = sample_transfers;
            sample_hold = 1'b0;
            wait_pix(cycles);
            if (sample_transfers - count_before > 2)
                fail($sformatf("%0d sample beats taken with ENABLE at 0", sample_transfers - count_before));
        endtask

        // Registers written during a long pixel reset reach the line that
        // waits for its end. The transfer that was requested before the
        // release is only a reference, so the line never runs on the values
        // from before the write.
        task write_in_pixel_reset();
            int lines_before;

            configure(1'b1, random_ratio(), random_weight());
            wait_ns(400);
            lines_before = output_lines;
            fork
                pulse_reset(1, 1000ns);
            join_none
            wait_ns(300);
            apb_write(REG_RATIO, {16'b0, random_ratio()});
            apb_write(REG_WEIGHT, {12'b0, random_weight()});
            send_line(new_line(10, 10));
            sample_hold = 1'b0;
            wait_idle();
            if (output_lines - lines_before != 1)
                fail($sformatf("write in a pixel reset: %0d lines left, expected 1", output_lines - lines_before));
        endtask

        // ---------------------------------------------------------------------
        // Test mode
        // ---------------------------------------------------------------------

        bit test_mode_on = 1'b0;

        // Reset pins as pulse_reset drives them, one change at a time
        task drive_reset_pins(input int which, input logic level);
            @(negedge vif.pix_clk);
            #(0.25ns);
            if (which[0])
                vif.pix_rst_n = level;
            if (which[1])
                vif.presetn = level;
            #(0.25ns);
            if (!level && which[0])
                pixel_reset_asserted();
            if (!level && which[1])
                apb_reset_asserted();
            if (level && which[0])
                pixel_reset_released();
            if (level && which[1])
                apb_reset_released();
        endtask

        task drive_test_mode(input logic level);
            @(negedge vif.pix_clk);
            #(0.25ns);
            vif.test_mode = level;
            #(0.25ns);
            test_mode_on = level;
        endtask

        // In test mode both resets come straight from their pins, so each one
        // takes and releases at once. The mode changes only while both resets
        // are held, and the engine carries no traffic in test mode, because
        // every clock gate is open.
        task test_mode_resets();
            apb_result_t result;

            drive_reset_pins(3, 1'b0);
            wait_ns(RESET_MIN);
            drive_test_mode(1'b1);
            wait_ns(RESET_MIN);

            // An APB transfer waiting for presetn completes without a wait state
            fork
                begin
                    wait_ns(40);
                    drive_reset_pins(2, 1'b1);
                end
            join_none
            apb_transfer(1'b0, REG_ID, 32'h0, -1, result);
            if (result.aborted || result.waits != 0)
                fail($sformatf("test mode: first APB transfer after presetn took %0d wait states", result.waits));
            expect_register_values();
            apb_check(REG_STATUS);

            // Pixel reset released: both inputs open once the configuration is in
            drive_reset_pins(1, 1'b1);
            wait_ns(400);
            if (vif.s_sample_tready !== 1'b1 || vif.s_coef_tready !== 1'b1)
                fail($sformatf("test mode: s_sample_tready %b, s_coef_tready %b after the pixel reset",
                               vif.s_sample_tready, vif.s_coef_tready));
            apb_check(REG_STATUS);

            // Each reset takes at once
            drive_reset_pins(1, 1'b0);
            wait_ns(200);
            apb_check(REG_STATUS);
            drive_reset_pins(2, 1'b0);
            wait_ns(RESET_MIN);
            drive_test_mode(1'b0);
            wait_ns(RESET_MIN);
            drive_reset_pins(3, 1'b1);
            wait_ns(300);
            expect_register_values();
        endtask

        task test_reset_alone();
            int lines_before;

            // Both resets together at their minimum length start the run. The
            // first line waits at the input from the release, and starts as
            // soon as ENABLE has been received.
            send_line(new_line(10, 10));
            sample_hold    = 1'b0;
            apb_background = 1'b1;
            expect_register_values();
            apb_check(REG_STATUS);
            configure(1'b1, random_ratio(), random_weight());
            apb_write(REG_IRQ_ENABLE, 32'h1);
            wait_idle();

            // Pixel reset alone inside a line, with an APB access across it.
            // The next line runs on the register values.
            lines_before = output_lines;
            reset_during_line(1, 1'b0);
            send_line(new_line(10, 10));
            wait_idle();
            expect_register_values();
            if (output_lines - lines_before != 1)
                fail($sformatf("pixel reset: %0d lines left, expected 1", output_lines - lines_before));

            // APB reset alone inside a line, twice, with an access in its
            // first cycle after. The line finishes on its copies, and the
            // engine then runs on the reset values once enabled.
            for (int i = 0; i < 2; i++) begin
                lines_before = output_lines;
                apb_reset_with_first_access(32'h3);
                wait_idle();
                wait_ns(500);
                apb_check(REG_LINE_COUNT);
                apb_check(REG_IRQ_STATUS);
                send_line(new_line(10, 10));
                expect_engine_stopped(2000);
                apb_write(REG_CTRL, 32'h1);
                wait_idle();
                if (output_lines - lines_before != 2)
                    fail($sformatf("APB reset: %0d lines left, expected 2", output_lines - lines_before));
                configure(1'b1, random_ratio(), random_weight());
                wait_ns(400);
            end

            // Both resets together inside a line
            configure(1'b1, random_ratio(), random_weight());
            wait_ns(400);
            lines_before = output_lines;
            reset_during_line(3, 1'b1);
            wait_ns(300);
            expect_register_values();
            send_line(new_line(10, 10));
            expect_engine_stopped(1000);
            configure(1'b1, random_ratio(), random_weight());
            wait_idle();
            if (output_lines - lines_before != 1)
                fail($sformatf("both resets: %0d lines left, expected 1", output_lines - lines_before));

            // A long pixel reset shows in STATUS, and RUNNING follows the line
            wait_ns(1000);
            apb_check(REG_STATUS);
            fork
                pulse_reset(1, 2000ns);
            join_none
            wait_ns(600);
            apb_check(REG_STATUS);
            wait_ns(2000);
            apb_check(REG_STATUS);
            send_line(new_line(10, 10));
            sample_hold = 1'b0;
            wait_position(next_line_id - 1, 10, 0);
            apb_check(REG_STATUS);
            wait_idle();
            wait_ns(500);
            expect_register_values();

            // Both resets in test mode, then a write in a long pixel reset
            test_mode_resets();
            write_in_pixel_reset();
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
        endtask

        // ---------------------------------------------------------------------
        // Resets against events
        // ---------------------------------------------------------------------

        // A reset of one side between lines, after the given number of line
        // ends since LINE_COUNT was cleared, must neither add nor drop one
        task reset_between_lines(input int which, input int lines);
            apb_write(REG_LINE_COUNT, 32'h0);
            clear_irq_status();
            for (int i = 0; i < lines; i++)
                send_line(new_line(10, 10));
            sample_hold = 1'b0;
            wait_idle();
            wait_ns(500);
            expect_read(REG_LINE_COUNT, 32'hFFFF_FFFF, lines, "line count before the reset");
            pulse_reset(which, RESET_MIN);
            wait_ns(800);
            expect_read(REG_LINE_COUNT, 32'hFFFF_FFFF, which[1] ? 0 : lines,
                        $sformatf("%s reset after %0d line ends", which[1] ? "APB" : "pixel", lines));
            expect_read(REG_IRQ_STATUS, 32'h7, which[1] ? 32'h0 : 32'h1,
                        $sformatf("%s reset after %0d line ends", which[1] ? "APB" : "pixel", lines));
            if (which[1]) begin
                send_line(new_line(10, 10));
                expect_engine_stopped(1000);
            end
            configure(1'b1, random_ratio(), random_weight());
            wait_idle();
            wait_ns(400);
        endtask

        // A framing fault, then a pixel reset the given number of cycles
        // after the faulty beat was taken
        task reset_after_fault(input fault_t fault, input int cycles);
            psp_line line;

            line                 = new_line(10, 10);
            line.fault           = fault;
            line.fault_pass      = 0;
            line.fault_view      = 0;
            line.fault_beat      = (fault == FAULT_SAMPLE_TLAST_EARLY) ? 3 : 5;
            line.cut_after_fault = 1'b1;
            send_line(line);
            sample_hold = 1'b0;
            wait_position(line.id, line.fault_position() / BEATS, line.fault_position() % BEATS);
            wait_ns(cycles * pix_period_ns);
            pulse_reset(1, RESET_MIN);
            wait_ns(800);
            apb_check(REG_IRQ_STATUS);
            apb_check(REG_STATUS);
            clear_irq_status();
            wait_ns(400);
        endtask

        task test_reset_events();
            psp_line line;
            longint  count_before;
            int      distances [7];

            configure(1'b1, random_ratio(), random_weight());
            apb_write(REG_IRQ_ENABLE, 32'h7);
            apb_background = 1'b1;
            wait_ns(400);

            // Each reset alone after an odd and an even number of line ends
            reset_between_lines(1, 1);
            reset_between_lines(1, 2);
            reset_between_lines(2, 1);
            apb_write(REG_IRQ_ENABLE, 32'h7);
            reset_between_lines(2, 2);
            apb_write(REG_IRQ_ENABLE, 32'h7);
            apb_write(REG_LINE_COUNT, 32'h0);
            clear_irq_status();

            // Pixel reset with the last beat of a line held, then one, two
            // and four cycles after the beat is taken
            for (int d = 0; d < 4; d++) begin
                line = new_line(10, 10);
                send_line(line);
                send_line(new_line(10, 10));
                wait_position(line.id, 31, 250);
                do begin
                    @(posedge vif.pix_clk);
                    #1ns;
                end while (!(out_beat == BEATS - 1 && vif.m_height_tvalid === 1'b1));
                sink_force_low = 1'b1;
                wait_pix(10);
                count_before = line_done_total;
                if (line_done_total != count_before || out_beat != BEATS - 1)
                    fail("bench: the last beat of the line was not held");
                if (d > 0) begin
                    sink_force_low = 1'b0;
                    while (line_done_total == count_before)
                        @(posedge vif.pix_clk);
                    #1ns;
                    sink_force_low = 1'b1;
                    wait_ns((d - 1) * (d - 1) * pix_period_ns);
                end
                pulse_reset(1, RESET_MIN);
                sink_force_low = 1'b0;
                drop_line(line.id + 1);
                wait_ns(600);
                apb_check(REG_LINE_COUNT);
                apb_check(REG_IRQ_STATUS);
                expect_read(REG_LINE_COUNT, 32'hFFFF_FFFF, (d == 0) ? 32'h0 : 32'h1,
                            $sformatf("pixel reset %0d after a line end", d));
                apb_write(REG_LINE_COUNT, 32'h0);
                clear_irq_status();
                wait_ns(400);
            end

            // Pixel reset at several distances after a framing fault
            distances = '{0, 1, 2, 4, 8, 16, 64};
            foreach (distances[d])
                reset_after_fault(FAULT_SAMPLE_TLAST_EARLY, distances[d]);
            reset_after_fault(FAULT_COEF_TUSER_EXTRA, 0);
            reset_after_fault(FAULT_COEF_TUSER_EXTRA, 16);

            // A pixel reset alone raises nothing
            pulse_reset(1, RESET_MIN);
            wait_ns(800);
            expect_read(REG_IRQ_STATUS, 32'h7, 32'h0, "pixel reset alone");
            expect_read(REG_LINE_COUNT, 32'hFFFF_FFFF, 32'h0, "pixel reset alone");
            send_line(new_line(10, 10));
            wait_idle();
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
        endtask

        // ---------------------------------------------------------------------
        // Resets in each cycle of a configuration transfer
        // ---------------------------------------------------------------------

        // Starts a write and places a reset k pclk cycles after it completes
        task reset_in_transfer(input int which, input logic [11:0] address, input logic [31:0] data,
                               input int k);
            apb_result_t result;

            apb_transfer(1'b1, address, data, -1, result);
            while (vif.pclk_edge < result.edge_index + k)
                @(posedge vif.pclk);
            pulse_reset(which, RESET_MIN);
        endtask

        task test_config_resets();
            psp_line line;
            int      lines_before;

            configure(1'b1, random_ratio(), random_weight());
            apb_background = 1'b1;
            wait_ns(400);

            // Pixel reset: the next line runs on the newest register values
            for (int k = 0; k < 12; k++) begin
                lines_before = output_lines;
                sample_hold = 1'b1;
                reset_in_transfer(1, (k % 2 == 0) ? REG_RATIO : REG_WEIGHT,
                                  (k % 2 == 0) ? {16'b0, random_ratio()} : {12'b0, random_weight()}, k);
                wait_ns(400);
                send_line(new_line(10, 10));
                sample_hold = 1'b0;
                wait_idle();
                if (output_lines - lines_before != 1)
                    fail($sformatf("pixel reset %0d cycles into a transfer: %0d lines left", k,
                                   output_lines - lines_before));
            end

            // APB reset: the engine stops, and restarts on the reset values
            for (int k = 0; k < 12; k++) begin
                lines_before = output_lines;
                sample_hold = 1'b1;
                reset_in_transfer(2, (k % 3 == 0) ? REG_CTRL : (k % 3 == 1) ? REG_RATIO : REG_WEIGHT,
                                  (k % 3 == 0) ? 32'h1 : (k % 3 == 1) ? {16'b0, random_ratio()} : {12'b0, random_weight()},
                                  k);
                wait_ns(400);
                line = new_line(10, 10);
                send_line(line);
                expect_engine_stopped(200);
                apb_write(REG_CTRL, 32'h1);
                if (k % 4 == 3) begin
                    wait_idle();
                    if (output_lines - lines_before != 1)
                        fail($sformatf("APB reset %0d cycles into a transfer: %0d lines left", k,
                                       output_lines - lines_before));
                end else begin
                    wait_position(line.id, 0, 40);
                    pulse_reset(1, RESET_MIN);
                    drop_line(line.id);
                    wait_ns(400);
                end
                configure(1'b1, random_ratio(), random_weight());
            end

            // Both together, each followed by a line on new values
            for (int k = 0; k < 12; k += 4) begin
                lines_before = output_lines;
                sample_hold = 1'b1;
                reset_in_transfer(3, REG_RATIO, {16'b0, random_ratio()}, k);
                wait_ns(400);
                configure(1'b1, random_ratio(), random_weight());
                wait_ns(400);
                send_line(new_line(10, 10));
                sample_hold = 1'b0;
                wait_idle();
                if (output_lines - lines_before != 1)
                    fail($sformatf("both resets %0d cycles into a transfer: %0d lines left", k,
                                   output_lines - lines_before));
            end
        endtask

        // ---------------------------------------------------------------------
        // Register accesses that meet hardware events
        // ---------------------------------------------------------------------

        // A line-done event reaches IRQ_STATUS and LINE_COUNT through its
        // crossing, so the pclk edge at which it arrives follows the time at
        // which the line ends, not a count of pclk edges: irq rises at the
        // first pclk edge at least a fixed delay after the line's last beat.
        // The run learns that delay as an interval of time from the irq rise
        // of every line, and predicts each line's event edge from the time at
        // which that line ends. Before a line ends, its samples are held for
        // a few cycles in pass 16, so that the line ends where the learned
        // interval gives one edge (on the two learning lines, where a pclk
        // edge splits the interval). This holds at any pixel period and pclk
        // phase, and needs no line to end at a given pclk phase.

        realtime last_line_done_at = 0.0;
        longint  irq_rise_edge     = -1;
        bit      irq_previous      = 1'b0;

        localparam int PLACE_PASS   = 16;
        localparam int PLACE_CYCLES = 64;

        realtime pix_sample_at    = 0.0;
        longint  pix_step_ps      = 0;
        longint  event_delay_lo   = -64'sd1 <<< 60;
        longint  event_delay_hi   = 64'sd1 <<< 60;

        function longint to_ps(input realtime at);
            return longint'(at / 1ps);
        endfunction

        // The time of the pclk rising edge of a number, as the bench counts edges
        function longint pclk_edge_ps(input longint number);
            return to_ps(pclk_phase_ns * 1ns) + (number - 1) * to_ps(pclk_period_ns * 1ns);
        endfunction

        // The first pclk rising edge at or after a time
        function longint pclk_edge_from(input longint at_ps);
            longint period;
            longint since;

            period = to_ps(pclk_period_ns * 1ns);
            since  = at_ps - to_ps(pclk_phase_ns * 1ns);
            if (since <= 0)
                return 1 - (-since) / period;
            return (since + period - 1) / period + 1;
        endfunction

        // The irq rise of a line that ends at end_ps, or -1 where the learned
        // interval leaves two edges possible
        function longint predicted_rise(input longint end_ps);
            longint first;
            longint last;

            first = pclk_edge_from(end_ps + event_delay_lo + 1);
            last  = pclk_edge_from(end_ps + event_delay_hi);
            return (first == last) ? first : -1;
        endfunction

        // How far a line that ends at end_ps keeps its predicted edge from
        // the next edge on either side: negative where two are possible
        function longint prediction_margin(input longint end_ps);
            longint number;
            longint early;
            longint late;

            number = pclk_edge_from(end_ps + event_delay_hi);
            early  = end_ps + event_delay_lo - pclk_edge_ps(number - 1);
            late   = pclk_edge_ps(number) - (end_ps + event_delay_hi);
            return (early < late) ? early : late;
        endfunction

        // How evenly a pclk edge inside the interval of a line that ends at
        // end_ps splits it: the part on the shorter side, 0 without one
        function longint interval_split(input longint end_ps);
            longint number;
            longint below;
            longint above;

            number = pclk_edge_from(end_ps + event_delay_lo + 1);
            below = pclk_edge_ps(number) - (end_ps + event_delay_lo);
            above = end_ps + event_delay_hi - pclk_edge_ps(number);
            if (above <= 0)
                return 0;
            return (below < above) ? below : above;
        endfunction

        // Holds the samples of a line in pass PLACE_PASS, and returns the
        // time at which the line will end. A learning line is held where a
        // pclk edge splits the learned interval most evenly, any other line
        // where its event edge is predicted with the widest margin; the
        // first line is not held.
        task place_line(input psp_line line, input bit first, input bit learning, output longint end_ps,
                        output int held);
            longint base_ps;
            longint score;
            longint best;

            wait_position(line.id, PLACE_PASS, 0);
            sample_hold = 1'b1;
            base_ps     = to_ps(pix_sample_at)
                          + longint'(LINE_CYCLES - 1 - PLACE_PASS * BEATS + LATENCY) * pix_step_ps;
            held        = 0;
            if (!first) begin
                best = -64'sd1 <<< 60;
                for (int cycles = 0; cycles < PLACE_CYCLES; cycles++) begin
                    score = learning ? interval_split(base_ps + cycles * pix_step_ps)
                                     : prediction_margin(base_ps + cycles * pix_step_ps);
                    if (score > best) begin
                        best = score;
                        held = cycles;
                    end
                end
                if (!learning && best < 0)
                    fail($sformatf("bench: no hold of line %0d under %0d cycles gives one event edge", line.id,
                                   PLACE_CYCLES));
                repeat (held) @(posedge vif.pix_clk);
            end
            sample_hold = 1'b0;
            end_ps      = base_ps + held * pix_step_ps;
        endtask

        // Waits for the end of a line and for its irq rise, checks that the
        // line ended at its predicted edge, and narrows the learned delay.
        // Returns the irq rise.
        task line_event(input psp_line line, input longint end_ps, output longint rise);
            longint done_ps;
            longint done_edge;
            longint lower;
            longint upper;

            while (!(line_done_total > 0 && to_ps(last_line_done_at) > end_ps - BEATS * pix_step_ps))
                @(posedge vif.pix_clk);
            done_ps = to_ps(last_line_done_at);
            if (done_ps - end_ps > pix_step_ps / 2 || end_ps - done_ps > pix_step_ps / 2)
                fail($sformatf("line %0d ended at an unpredicted edge", line.id));
            done_edge = pclk_edge_from(done_ps);
            while (irq_rise_edge <= done_edge && vif.pclk_edge < done_edge + 16)
                @(posedge vif.pclk);
            rise = irq_rise_edge;
            if (rise <= done_edge) begin
                fail($sformatf("irq did not rise within 16 pclk edges of the end of line %0d", line.id));
                rise = -1;
                return;
            end
            lower = pclk_edge_ps(rise - 1) - done_ps;
            upper = pclk_edge_ps(rise) - done_ps;
            if (lower > event_delay_lo)
                event_delay_lo = lower;
            if (upper < event_delay_hi)
                event_delay_hi = upper;
            if (event_delay_lo >= event_delay_hi)
                fail($sformatf("line %0d: irq rose at pclk edge %0d, which no delay learned from the earlier lines gives",
                               line.id, rise));
        endtask

        // Back-to-back reads of one register around the end of a line, 2
        // edges apart, at even edges from the line-done edge with shift 0 and
        // at odd edges with shift 1. Returns the setup edge of the first read
        // that shows the event. A read returns the value from before its
        // setup edge, so the register took the event at one of the two edges
        // before that edge.
        task read_around_line_end(input psp_line line, input logic [11:0] address, input int shift,
                                  input longint end_ps, output longint first_new);
            apb_result_t result;
            longint      done_edge;
            longint      sampled [$];
            logic [31:0] values [$];

            wait_position(line.id, 31, 255);
            done_edge = pclk_edge_from(end_ps);
            for (int i = 0; i < 16; i++) begin
                apb_transfer(1'b0, address, 32'h0, done_edge - 12 + shift + 2 * i, result);
                sampled.push_back(result.edge_index - 1);
                values.push_back(result.data);
            end
            first_new = -1;
            for (int i = 0; i < values.size(); i++) begin
                if (values[i] !== values[0]) begin
                    first_new = sampled[i];
                    break;
                end
            end
            if (first_new < 0)
                fail($sformatf("register %h did not change around the end of line %0d", address, line.id));
        endtask

        // One transfer completing at pclk edge complete_at, near the end of a line
        task access_at_line_end(input psp_line line, input bit write, input logic [11:0] address,
                                input logic [31:0] data, input longint complete_at);
            apb_result_t result;

            wait_position(line.id, 31, 255);
            apb_transfer(write, address, data, complete_at, result);
        endtask

        task expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                         input string what);
            apb_result_t result;

            apb_transfer(1'b0, address, 32'h0, -1, result);
            if ((result.data & mask) !== expected)
                fail($sformatf("%s: register %h reads %h", what, address, result.data));
        endtask

        task test_register_events();
            psp_line lines [8];
            longint  end_ps;
            longint  rise;
            longint  predicted;
            longint  count_new;
            int      held;
            realtime previous_sample;

            configure(1'b1, random_ratio(), random_weight());
            apb_write(REG_IRQ_ENABLE, 32'h1);
            wait_ns(400);

            // The pix_clk period as simulated, and the time of each sample
            @(vif.pix_sample);
            previous_sample = $realtime;
            @(vif.pix_sample);
            pix_step_ps   = to_ps($realtime - previous_sample);
            pix_sample_at = $realtime;
            fork
                forever begin
                    @(vif.pix_sample);
                    pix_sample_at = $realtime;
                end
            join_none

            // Back-to-back lines but for the holds in pass 16
            for (int i = 0; i < 8; i++) begin
                lines[i] = new_line(10, 10);
                send_line(lines[i]);
            end
            sample_hold = 1'b0;

            // Learn the delay from the first two lines, and check that
            // LINE_COUNT takes each line's event at the edge at which
            // IRQ_STATUS does (Interface, Section 3.2): reads at even edges on
            // the first line, at odd edges on the second
            for (int i = 0; i < 2; i++) begin
                place_line(lines[i], i == 0, 1'b1, end_ps, held);
                wait_position(lines[i].id, 20, 0);
                clear_irq_status();
                read_around_line_end(lines[i], REG_LINE_COUNT, i, end_ps, count_new);
                line_event(lines[i], end_ps, rise);
                if (count_new >= 0 && rise >= 0 && rise - 2 != count_new - 2 && rise - 2 != count_new - 1)
                    fail($sformatf("line %0d: LINE_COUNT took the event at pclk edge %0d or %0d, IRQ_STATUS at %0d",
                                   lines[i].id, count_new - 2, count_new - 1, rise - 2));
                $display("NOTE line %0d held %0d cycles, IRQ_STATUS set at pclk edge %0d, LINE_COUNT read it first at %0d; delay %0.3f to %0.3f ns after the line's end",
                         lines[i].id, held, rise - 2, count_new, event_delay_lo / 1000.0, event_delay_hi / 1000.0);
            end

            // The edges at which LINE_COUNT and IRQ_STATUS take the event,
            // predicted from the time at which each line ends
            for (int i = 2; i < 8; i++) begin
                int   offset;
                logic expected;

                place_line(lines[i], 1'b0, 1'b0, end_ps, held);
                predicted = predicted_rise(end_ps);
                wait_position(lines[i].id, 20, 0);
                clear_irq_status();
                apb_write(REG_LINE_COUNT, 32'h0);
                offset = (i - 2) % 3 - 1;
                if (i < 5)
                    // W1C of LINE_DONE one edge before, at, and one edge after the setting edge
                    access_at_line_end(lines[i], 1'b1, REG_IRQ_STATUS, 32'h1, predicted - 2 + offset);
                else
                    // LINE_COUNT write one edge before, at, and one edge after the counting edge
                    access_at_line_end(lines[i], 1'b1, REG_LINE_COUNT, 32'h0, predicted - 2 + offset);
                line_event(lines[i], end_ps, rise);
                if (rise >= 0 && rise != predicted)
                    fail($sformatf("line %0d: irq rose at pclk edge %0d, predicted %0d", lines[i].id, rise, predicted));
                $display("NOTE line %0d held %0d cycles, event predicted at pclk edge %0d, irq rose at %0d; delay %0.3f to %0.3f ns",
                         lines[i].id, held, predicted - 2, rise, event_delay_lo / 1000.0, event_delay_hi / 1000.0);
                wait_ns(300);
                if (i < 5) begin
                    expected = offset <= 0;
                    expect_read(REG_IRQ_STATUS, 32'h1, {31'b0, expected},
                                $sformatf("IRQ_STATUS write %0d edges from its event", offset));
                end else begin
                    expect_read(REG_LINE_COUNT, 32'hFFFF_FFFF, (offset <= 0) ? 32'h1 : 32'h0,
                                $sformatf("LINE_COUNT write %0d edges from its event", offset));
                end
            end
            wait_idle();
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
            apb_check(REG_IRQ_STATUS);

            merged_errors();
        endtask

        // ---------------------------------------------------------------------
        // Events closer than the handshake
        // ---------------------------------------------------------------------

        // The first beats of a line, which the next line start abandons
        function psp_line fragment(input int beats);
            psp_line line;

            line            = new_line(10, 10);
            line.fault      = FAULT_EARLY_TUSER;
            line.fault_pass = 0;
            line.fault_beat = beats;
            return line;
        endfunction

        // A line start that abandons the running fragment, a sample error. With
        // twice set a second one follows four cycles later, while the first is
        // still in the crossing. The burst leaves just after a rising edge of
        // pclk, so every burst meets the same crossing delays. Returns that edge.
        task error_burst(input bit twice, output longint start_edge);
            while (sample_queue.size() != 0 || sample_presenting)
                @(posedge vif.pix_clk);
            wait_pix(10);
            sample_hold = 1'b1;
            if (twice)
                send_line(fragment(3));
            send_line(fragment(8));
            @(posedge vif.pclk);
            start_edge  = vif.pclk_edge;
            sample_hold = 1'b0;
        endtask

        // The second error waits for the acknowledge of the first and then
        // sets IRQ_STATUS again, so a clear at the first edge at which a read
        // can show the first error leaves the bit set.
        task merged_errors();
            apb_result_t result;
            longint      start_edge;
            int          first_seen;

            send_line(fragment(8));
            sample_hold = 1'b0;

            // The first sampling edge that shows the first error, from reads
            // at even and then odd edges after the burst
            first_seen = 1000;
            for (int shift = 0; shift < 2; shift++) begin
                wait_ns(300);
                clear_irq_status();
                error_burst(1'b1, start_edge);
                for (int i = 0; i < 8; i++) begin
                    apb_transfer(1'b0, REG_IRQ_STATUS, 32'h0, start_edge + shift + 2 * i + 2, result);
                    if (result.data[EVENT_SAMPLE_ERROR] === 1'b1 && shift + 2 * i + 1 < first_seen)
                        first_seen = shift + 2 * i + 1;
                end
            end
            $display("NOTE IRQ_STATUS first shows a sample error %0d edges after the burst", first_seen);
            if (first_seen > 16)
                fail("IRQ_STATUS did not show the sample error within 16 edges of the burst");
            else if (first_seen < 3)
                fail($sformatf("IRQ_STATUS showed the sample error %0d edges after the burst", first_seen));

            // Two errors: the bit is set again after the clear
            wait_ns(300);
            clear_irq_status();
            error_burst(1'b1, start_edge);
            apb_transfer(1'b1, REG_IRQ_STATUS, 32'h2, start_edge + first_seen, result);
            wait_ns(400);
            expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "second sample error before the first was acknowledged");

            // One error: the same clear leaves the bit clear
            wait_ns(300);
            clear_irq_status();
            error_burst(1'b0, start_edge);
            apb_transfer(1'b1, REG_IRQ_STATUS, 32'h2, start_edge + first_seen, result);
            wait_ns(400);
            expect_read(REG_IRQ_STATUS, 32'h2, 32'h0, "one sample error cleared once seen");

            // Six errors on consecutive beats. The five behind the first merge
            // into one, so a clear after the window of the last leaves the bit
            // clear. A crossing that sent each alone would still be setting it.
            wait_ns(300);
            clear_irq_status();
            while (sample_queue.size() != 0 || sample_presenting)
                @(posedge vif.pix_clk);
            wait_pix(10);
            sample_hold = 1'b1;
            for (int i = 0; i < 5; i++)
                send_line(fragment(1));
            send_line(fragment(8));
            sample_hold = 1'b0;
            wait_position(next_line_id - 1, 0, 0);
            wait_ns(EVENT_WINDOW / 1ns);
            apb_write(REG_IRQ_STATUS, 32'h2);
            wait_ns(600);
            expect_read(REG_IRQ_STATUS, 32'h2, 32'h0, "six sample errors cleared after the last window");

            // A pixel reset ends the running fragment and raises nothing
            pulse_reset(1, RESET_MIN);
            wait_ns(600);
            apb_check(REG_IRQ_STATUS);
            apb_check(REG_LINE_COUNT);
        endtask

        // ---------------------------------------------------------------------
        // Configuration timing and the register map
        // ---------------------------------------------------------------------

        task write_config_at(input int id, input int pass, input int beat);
            wait_position(id, pass, beat);
            apb_write(REG_RATIO, {16'b0, random_ratio()});
            apb_write(REG_WEIGHT, {12'b0, random_weight()});
        endtask

        task test_config_timing();
            psp_line     lines [5];
            longint      count_before;

            // Register map, read-only fields and error responses
            expect_register_values();
            apb_write(REG_CTRL, 32'hFFFF_FFFE);
            apb_write(REG_RATIO, 32'hFFFF_FFFF);
            apb_write(REG_WEIGHT, 32'hFFFF_FFFF);
            apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
            apb_write(REG_ID, 32'h0);
            apb_write(REG_STATUS, 32'hFFFF_FFFF);
            expect_register_values();
            apb_write(12'h005, 32'h1);
            apb_write(12'h020, 32'h1);
            apb_write(12'hFFC, 32'h1);
            apb_check(12'h006);
            apb_check(12'h024);
            apb_check(12'h800);
            expect_register_values();
            apb_write(REG_IRQ_ENABLE, 32'h5);
            apb_check(REG_IRQ_ENABLE);

            // Writes in pass 31 and in pass 0 take effect at the next line
            configure(1'b1, random_ratio(), random_weight());
            wait_ns(400);
            for (int i = 0; i < 5; i++) begin
                lines[i] = new_line(10, 10);
                send_line(lines[i]);
            end
            apb_background = 1'b1;
            sample_hold    = 1'b0;
            write_config_at(lines[0].id, 31, 10);
            write_config_at(lines[1].id, 0, 8);
            write_config_at(lines[2].id, 31, 250);
            write_config_at(lines[3].id, 0, 1);

            // ENABLE cleared inside a line: the line completes, the next waits
            wait_position(lines[4].id, 10, 0);
            apb_write(REG_CTRL, 32'h0);
            wait_idle();
            apb_background = 1'b0;
            send_line(new_line(10, 10));
            expect_engine_stopped(2000);

            // Several writes in flight: the newest values are used
            apb_write(REG_RATIO, {16'b0, random_ratio()});
            apb_write(REG_WEIGHT, {12'b0, random_weight()});
            apb_write(REG_RATIO, {16'b0, random_ratio()});
            count_before = sample_transfers;
            apb_write(REG_CTRL, 32'h1);
            wait_ns(250 + 4 * pix_period_ns);
            if (sample_transfers - count_before < 3)
                fail("line did not start within 250 ns of ENABLE");
            wait_idle();
            wait_ns(500);
            apb_check(REG_LINE_COUNT);
            apb_check(REG_IRQ_STATUS);
        endtask

        task run_test(input string name);
            case (name)
                "workload":        test_workload();
                "stalls":          test_stalls();
                "framing":         test_framing();
                "coef_faults":     test_coef_faults();
                "reset_alone":     test_reset_alone();
                "reset_events":    test_reset_events();
                "register_events": test_register_events();
                "config_resets":   test_config_resets();
                "config_timing":   test_config_timing();
                default:         fail($sformatf("unknown test %s", name));
            endcase
        endtask

        // =====================================================================
        // Main
        // =====================================================================

        task run();
            void'($value$plusargs("test=%s", test_name));
            void'($value$plusargs("period_ns=%f", pix_period_ns));
            void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
            void'($value$plusargs("iterations=%d", iterations));
            void'($value$plusargs("watchdog_us=%f", watchdog_us));
            void'($value$plusargs("max_failures=%d", max_failures));
            if ($value$plusargs("seed=%d", seed))
                void'($urandom(seed));
            $timeformat(-9, 1, " ns", 12);

            fork
                drive_streams();
                watch_pixel_ports();
                drive_apb();
                watch_apb_ports();
                run_apb_background();
                progress_watchdog();
                begin
                    #(watchdog_us * 1us);
                    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
                    finish_bench();
                end
            join_none

            start_run();
            run_test(test_name);
            wait_pix(50);
            finish_bench();
        endtask

    endclass

endpackage
