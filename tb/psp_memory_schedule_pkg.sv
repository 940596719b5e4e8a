// =============================================================================
// psp_memory_schedule_pkg.sv : memory accesses owed by the pixels sent
// =============================================================================

// The testbench queues the accesses that each memory port must make, in
// order, from the beats that it sent, and the macro model takes one entry for
// every access at its pins
package psp_memory_schedule_pkg;

    localparam int MEMORIES = 8;
    localparam int PORTS    = 2;

    typedef struct {
        bit          write;
        logic [7:0]  address;
        logic [3:0]  mask;
        logic [31:0] data;
        bit          check_data;
        int          line;
        int          pass;
        int          beat;
    } access_t;

    bit      armed = 1'b0;
    access_t expected [MEMORIES][PORTS][$];
    int      checked = 0;
    int      mismatches = 0;

    // -------------------------------------------------------------------------
    // Memory names
    // -------------------------------------------------------------------------

    // Index lane x 4 + unit, from the instance path of the macro, which holds
    // the wrapper and lane names in the RTL and in the netlists alike
    function automatic bit holds(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int memory_index(input string path);
        int lane;
        int unit;

        lane = holds(path, "u_lane0") ? 0 : holds(path, "u_lane1") ? 1 : -1;
        unit = holds(path, "u_sc_mem") ? 0 : holds(path, "u_pm_mem") ? 1 : holds(path, "u_cf_mem") ? 2
             : holds(path, "u_wh_mem") ? 3 : -1;
        return (lane < 0 || unit < 0) ? -1 : 4 * lane + unit;
    endfunction

    function automatic string memory_name(input int memory);
        string units [4] = '{"sine and cosine", "phase", "coefficient", "weighted-sum"};

        return $sformatf("lane %0d %s memory", memory / 4, units[memory % 4]);
    endfunction

    function automatic string access_text(input bit write, input logic [7:0] address, input logic [3:0] mask);
        if (write)
            return $sformatf("write of word %0d mask %b", address, mask);
        return $sformatf("read of word %0d", address);
    endfunction

    function automatic string describe(input access_t access);
        return $sformatf("%s for line %0d pass %0d beat %0d", access_text(access.write, access.address, access.mask),
                         access.line, access.pass, access.beat);
    endfunction

    // -------------------------------------------------------------------------
    // Bench side
    // -------------------------------------------------------------------------

    function automatic void expect_access(input int memory, input int port, input access_t access);
        expected[memory][port].push_back(access);
    endfunction

    // A pixel reset drops every pixel in flight, with the accesses it owed
    function automatic void forget_all();
        for (int memory = 0; memory < MEMORIES; memory++)
            for (int port = 0; port < PORTS; port++)
                expected[memory][port].delete();
    endfunction

    function automatic int owed(input int memory, input int port, output access_t first);
        if (expected[memory][port].size() != 0)
            first = expected[memory][port][0];
        return expected[memory][port].size();
    endfunction

    // -------------------------------------------------------------------------
    // Macro side
    // -------------------------------------------------------------------------

    // Returns an empty string when the access is the next one due. Otherwise
    // it returns the fault, and takes the due entries up to a matching one
    // among the next few, so that one fault is reported once.
    function automatic string take(input int memory, input int port, input bit write, input logic [7:0] address,
                                   input logic [3:0] mask, input logic [31:0] data);
        access_t     due;
        logic [31:0] bytes;
        int          found;

        if (!armed)
            return "";
        if (memory < 0)
            return "memory not recognized from its instance path";

        found = -1;
        for (int i = 0; i < expected[memory][port].size() && i < 8 && found < 0; i++) begin
            due = expected[memory][port][i];
            if (due.write == write && due.address === address && (!write || due.mask === mask))
                found = i;
        end

        if (found < 0) begin
            mismatches++;
            if (expected[memory][port].size() == 0)
                return $sformatf("%s, port %0d: %s, none due", memory_name(memory), port,
                                 access_text(write, address, mask));
            return $sformatf("%s, port %0d: %s, due is the %s", memory_name(memory), port,
                             access_text(write, address, mask), describe(expected[memory][port][0]));
        end

        due = expected[memory][port][found];
        for (int i = 0; i <= found; i++)
            void'(expected[memory][port].pop_front());
        if (found > 0) begin
            mismatches++;
            return $sformatf("%s, port %0d: %0d accesses missing before the %s", memory_name(memory), port, found,
                             describe(due));
        end

        bytes = {{8{mask[3]}}, {8{mask[2]}}, {8{mask[1]}}, {8{mask[0]}}};
        if (write && due.check_data && (data & bytes) !== (due.data & bytes)) begin
            mismatches++;
            return $sformatf("%s, port %0d: %s writes %h, expected %h", memory_name(memory), port, describe(due),
                             data & bytes, due.data & bytes);
        end
        checked++;
        return "";
    endfunction

endpackage
