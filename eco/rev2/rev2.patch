--- a/model/hpg_model.py
+++ b/model/hpg_model.py
@@ -55,6 +55,7 @@
 REG_BETA         = 0x004
 REG_KX           = 0x005
 REG_KY           = 0x006
+REG_SWEEPS       = 0x007
 REG_TEMP0        = 0x008
 REG_COORD_PTR    = 0x020
 REG_COORD_LO     = 0x021
@@ -62,7 +63,8 @@
 REG_CURVE        = 0x200
 REG_CURVE_LAST   = 0x3FF
 
-ID_VALUE         = 0x48504701
+ID_VALUE         = 0x48504702
+SWEEPS_WRAP      = 1 << 16
 
 COMMAND_COMMIT   = 1 << 0
 COMMAND_UPDATE   = 1 << 1
@@ -594,6 +596,7 @@
         self.update_pending = False
         self.error = False
         self.overruns = 0
+        self.sweep_count = 0
 
         # Reset values of the interface specification
         self.temperature = [0] * TILES
@@ -611,7 +614,7 @@
             tile.compute_reset()
 
     def config_reset(self):
-        """Configuration reset alone. The pointer and both staged low halves become invalid."""
+        """Configuration reset alone. The pointer and both staged low halves become invalid, the sweep count is kept."""
         self.pointer_valid = False
         self.coordinate_staged_valid = False
         self.curve_staged_valid = False
@@ -692,6 +695,8 @@
             return self.kx
         if address == REG_KY:
             return self.ky
+        if address == REG_SWEEPS:
+            return self.sweep_count
         if REG_TEMP0 <= address < REG_TEMP0 + TILES:
             return self.temperature[address - REG_TEMP0]
 
@@ -834,7 +839,11 @@
         return message
 
     def refresh(self):
-        """One sweep of words 0 to N-1 on every tile; returns twelve code lists."""
+        """One sweep of words 0 to N-1 on every tile; returns twelve code lists.
+
+        A SWEEPS read that the RTL performs in the cycle of the sweep start
+        belongs before this call.
+        """
         count = self.elements
         sweeps = []
         for index in range(TILES):
@@ -843,6 +852,7 @@
                 raise ModelError(f"tile {index} coordinate word {words.index(None)} never written")
             sweeps.append([unpack_coordinate(word) for word in words])
 
+        self.sweep_count = (self.sweep_count + 1) % SWEEPS_WRAP
         codes = []
         for tile, elements in zip(self.tiles, sweeps):
             tile.start_refresh()
--- a/model/test_hpg_model.py
+++ b/model/test_hpg_model.py
@@ -452,13 +452,13 @@
 
 def test_register_basics():
     system = hpg.HpgSystem()
-    assert system.read(hpg.REG_ID) == 0x48504701
+    assert system.read(hpg.REG_ID) == 0x48504702
     assert system.read(hpg.REG_COMMAND) == 0
-    assert system.read(0x007) == 0
+    assert system.read(0x014) == 0
     assert system.read(0x400) == 0
-    system.write(0x007, 0xFFFFFFFF)
+    system.write(0x014, 0xFFFFFFFF)
     system.write(hpg.REG_ID, 0)
-    assert system.read(hpg.REG_ID) == 0x48504701
+    assert system.read(hpg.REG_ID) == 0x48504702
 
     assert system.read(hpg.REG_ELEMENTS) == 2048
     for value, expected in ((1, 1), (0, 1), (2049, 1), (4095, 1), (2048, 2048), (0x1000 | 7, 7)):
@@ -477,6 +477,46 @@
     assert system.read(hpg.REG_STATUS) & hpg.STATUS_STABLE_MASK == 0
 
 
+def test_sweep_count():
+    system, elements, temperatures, coefficients = configured_system(count=4)
+    assert system.read(hpg.REG_SWEEPS) == 0
+    system.commit()
+    for count in range(1, 4):
+        if count < 3:
+            system.update()
+        system.refresh()
+        assert system.read(hpg.REG_SWEEPS) == count
+
+    # Overruns, CLEAR and writes leave the count
+    system.note_overrun()
+    system.note_overrun()
+    system.write(hpg.REG_COMMAND, hpg.COMMAND_CLEAR)
+    for value in (0, 0xFFFFFFFF):
+        system.write(hpg.REG_SWEEPS, value)
+    assert system.read(hpg.REG_SWEEPS) == 3
+
+    # A read in the cycle of a sweep start comes before it
+    before = system.read(hpg.REG_SWEEPS)
+    system.refresh()
+    assert (before, system.read(hpg.REG_SWEEPS)) == (3, 4)
+
+    system.config_reset()
+    assert system.read(hpg.REG_SWEEPS) == 4
+    system.compute_reset()
+    assert system.read(hpg.REG_SWEEPS) == 0
+    system.write(hpg.REG_ELEMENTS, 4)
+    system.refresh()
+    assert system.read(hpg.REG_SWEEPS) == 1
+
+    # Wrap from 0xFFFF, set directly to spare 65,534 refreshes
+    system.sweep_count = 0xFFFE
+    values = []
+    for _ in range(3):
+        system.refresh()
+        values.append(system.read(hpg.REG_SWEEPS))
+    assert values == [0xFFFF, 0, 1]
+
+
 def test_coordinate_access():
     system = hpg.HpgSystem()
     elements = [(-4096, 4095, 8191), (1, -1, 0), (0, 0, 1)]
--- a/rtl/hpg_regs.sv
+++ b/rtl/hpg_regs.sv
@@ -29,6 +29,7 @@
   input  logic             sweep_running,
   input  logic             trigger_held,
   input  logic [7:0]       overruns,
+  input  logic             sweep_start,
 
   output logic             commit_pending,
   output logic [47:0]      commit_coef,
@@ -50,7 +51,7 @@
   input  logic [63:0]      curve_read_data
 );
 
-  localparam logic [31:0] ID_VALUE       = 32'h4850_4701;
+  localparam logic [31:0] ID_VALUE       = 32'h4850_4702;
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_COMMAND   = 12'h001;
   localparam logic [11:0] ADDR_STATUS    = 12'h002;
@@ -58,6 +59,7 @@
   localparam logic [11:0] ADDR_BETA      = 12'h004;
   localparam logic [11:0] ADDR_KX        = 12'h005;
   localparam logic [11:0] ADDR_KY        = 12'h006;
+  localparam logic [11:0] ADDR_SWEEPS    = 12'h007;
   localparam logic [11:0] ADDR_TEMP_0    = 12'h008;
   localparam logic [11:0] ADDR_TEMP_11   = 12'h013;
   localparam logic [11:0] ADDR_COORD_PTR = 12'h020;
@@ -82,6 +84,7 @@
   logic         staged_curve_valid;
   logic [31:0]  latched_curve;
   logic         error;
+  logic [15:0]  sweeps;
   logic         waiting;
 
   logic         decoded;
@@ -92,6 +95,7 @@
   logic         is_beta;
   logic         is_kx;
   logic         is_ky;
+  logic         is_sweeps;
   logic         is_temp;
   logic         is_pointer;
   logic         is_coord_lo;
@@ -135,6 +139,7 @@
     is_beta     <= access_addr == ADDR_BETA;
     is_kx       <= access_addr == ADDR_KX;
     is_ky       <= access_addr == ADDR_KY;
+    is_sweeps   <= access_addr == ADDR_SWEEPS;
     is_temp     <= (access_addr >= ADDR_TEMP_0) && (access_addr <= ADDR_TEMP_11);
     is_pointer  <= access_addr == ADDR_COORD_PTR;
     is_coord_lo <= access_addr == ADDR_COORD_LO;
@@ -220,6 +225,7 @@
         is_beta:                    read_value = {16'd0, beta};
         is_kx:                      read_value = {16'd0, kx};
         is_ky:                      read_value = {16'd0, ky};
+        is_sweeps:                  read_value = {16'd0, sweeps};
         is_temp:                    read_value = {24'd0, temperatures[temp_index]};
         is_pointer:                 read_value = {16'd0, pointer_tile, 1'b0, pointer_word};
         is_coord_hi:                read_value = {19'd0, latched_r};
@@ -282,6 +288,19 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Sweep count
+  // ---------------------------------------------------------------------------
+
+  // Only the compute reset clears the count, and it wraps from 0xFFFF to 0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sweeps <= '0;
+    end else if (sweep_start) begin
+      sweeps <= sweeps + 16'd1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Beam, elements and temperatures
   // ---------------------------------------------------------------------------
--- a/rtl/hpg_top.sv
+++ b/rtl/hpg_top.sv
@@ -217,6 +217,7 @@
     .sweep_running     (sweep_running),
     .trigger_held      (trigger_held),
     .overruns          (overruns),
+    .sweep_start       (sweep_start),
     .commit_pending    (commit_pending),
     .commit_coef       (commit_coef),
     .coef_sent         (coef_sent),
--- a/tb/hpg_top_tb.sv
+++ b/tb/hpg_top_tb.sv
@@ -27,13 +27,14 @@
   localparam logic [11:0] REG_BETA      = 12'h004;
   localparam logic [11:0] REG_KX        = 12'h005;
   localparam logic [11:0] REG_KY        = 12'h006;
+  localparam logic [11:0] REG_SWEEPS    = 12'h007;
   localparam logic [11:0] REG_TEMP0     = 12'h008;
   localparam logic [11:0] REG_COORD_PTR = 12'h020;
   localparam logic [11:0] REG_COORD_LO  = 12'h021;
   localparam logic [11:0] REG_COORD_HI  = 12'h022;
   localparam logic [11:0] REG_CURVE     = 12'h200;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4850_4701;
+  localparam logic [31:0] ID_VALUE      = 32'h4850_4702;
   localparam logic [31:0] CMD_COMMIT    = 32'h1;
   localparam logic [31:0] CMD_UPDATE    = 32'h2;
   localparam logic [31:0] CMD_CLEAR     = 32'h4;
@@ -602,10 +603,21 @@
   bit bank_armed     = 1'b0;
   int elements_value = WORDS;
 
+  // Sweep starts since the last compute reset: the refreshes that the drive
+  // monitor has seen, and those run with the monitor muted
+  int started_at_reset   = 0;
+  int unmonitored_sweeps = 0;
+
   function automatic void track_compute_reset();
-    bank_select    = 0;
-    bank_armed     = 1'b0;
-    elements_value = WORDS;
+    bank_select        = 0;
+    bank_armed         = 1'b0;
+    elements_value     = WORDS;
+    started_at_reset   = started;
+    unmonitored_sweeps = 0;
+  endfunction
+
+  function automatic logic [31:0] sweeps_seen();
+    return 32'(16'(started - started_at_reset + unmonitored_sweeps));
   endfunction
 
   function automatic longint unsigned next_candidates();
@@ -1542,8 +1554,8 @@
 
   task automatic register_map();
     logic [31:0] data;
-    logic [11:0] unlisted[10] = '{12'h007, 12'h014, 12'h01f, 12'h023, 12'h024, 12'h0ff,
-                                  12'h1ff, 12'h400, 12'h800, 12'hfff};
+    logic [11:0] unlisted[9] = '{12'h014, 12'h01f, 12'h023, 12'h024, 12'h0ff,
+                                 12'h1ff, 12'h400, 12'h800, 12'hfff};
     check_register(REG_COMMAND, 32'h0, ST_ALL, "COMMAND");
     write_register(REG_BETA, 32'hffff_9abc);
     write_register(REG_KX, 32'h1234_5678);
@@ -2023,6 +2035,352 @@
   endtask
 
   // ===========================================================================
+  // sweeps: SWEEPS count, held triggers, writes, resets, reads against a start
+  // ===========================================================================
+
+  task automatic check_sweeps(string what);
+    check_register(REG_SWEEPS, sweeps_seen(), ST_ALL, what);
+  endtask
+
+  // One sweep, one held and two overruns
+  task automatic held_and_overruns();
+    int first;
+    int count;
+    first = started;
+    count = results.size();
+    clear_flags();
+    expect_refresh(elements_value, next_candidates());
+    expect_refresh(elements_value, next_candidates());
+    repeat (4)
+      trigger();
+    wait_results(count + 2, 2 * elements_value + 400);
+    idle_cycles(40);
+    if (started - first != 2)
+      fail($sformatf("four triggers within one sweep start %0d refreshes, expected 2", started - first));
+    check_register(REG_STATUS, 32'h0200, ST_ALL, "STATUS after a held trigger and two overruns");
+    check_sweeps("SWEEPS after a held trigger and two overruns");
+    clear_flags();
+    check_sweeps("SWEEPS after CLEAR");
+  endtask
+
+  task automatic writes_to_sweeps();
+    write_register(REG_SWEEPS, 32'h0);
+    check_sweeps("SWEEPS after a write of zero");
+    write_register(REG_SWEEPS, 32'hffff_ffff);
+    check_sweeps("SWEEPS after a write of ones");
+    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after writes to SWEEPS");
+    check_register(REG_ELEMENTS, elements_value, ST_ALL, "ELEMENTS after writes to SWEEPS");
+  endtask
+
+  // Probe refresh recorder, for refreshes of a length that the test does not
+  // know. While clk follows cfg_clk, Verilator can wake a negedge process
+  // twice in one time step, so each cycle is counted once.
+  bit     probe_on    = 1'b0;
+  longint probe_first = 0;
+  longint probe_last  = -1;
+  int     probe_codes = 0;
+
+  always @(negedge clk)
+    if (probe_on && drive_valid[0] && cycle != probe_last) begin
+      if (probe_codes == 0)
+        probe_first = cycle;
+      probe_last = cycle;
+      probe_codes++;
+    end
+
+  // One access raised from a fixed clock phase, and a trigger at an offset to it
+  task automatic access_against_start(bit read, int offset, output logic [31:0] data,
+                                      output longint start_code, output int codes, output longint latency);
+    longint base;
+    write_register(REG_ELEMENTS, 32'd8);
+    idle_cycles(4);
+    probe_codes = 0;
+    probe_on    = 1'b1;
+    @(negedge cfg_clk);
+    base = cycle;
+    fork
+      begin
+        wait_cycle(base + 10);
+        if (read)
+          host_raise(1'b0, REG_SWEEPS, 32'h0);
+        else
+          host_raise(1'b1, REG_ELEMENTS, 32'd9);
+        host_finish(data);
+      end
+      begin
+        wait_cycle(base + 1 + offset);
+        trigger();
+      end
+    join
+    idle_cycles(40);
+    probe_on   = 1'b0;
+    start_code = probe_first - request_cycle;
+    codes      = probe_codes;
+    latency    = ack_cycle - request_cycle;
+    unmonitored_sweeps++;
+  endtask
+
+  // A write of ELEMENTS performed in the cycle of a sweep start takes effect
+  // one sweep later. Each offset runs once with that write and once with a
+  // SWEEPS read from the same clock phase, so the one offset at which both
+  // give the old value is the one at which the read is performed in the cycle
+  // of the sweep start. clk follows cfg_clk here, which fixes the phase of
+  // the crossing and so the cycle of each access.
+  task automatic read_against_start();
+    localparam int OFFSETS = 24;
+    logic [31:0] data;
+    logic [31:0] previous;
+    longint      start_write[OFFSETS];
+    longint      start_read[OFFSETS];
+    longint      latency_write;
+    longint      latency_read;
+    longint      latency_first;
+    int          codes;
+    int          codes_read;
+    bit          elements_new[OFFSETS];
+    bit          count_new[OFFSETS];
+    int          hit;
+    int          hits;
+    clock_for_loading();
+    mute_monitor();
+    latency_first = -1;
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      access_against_start(1'b0, offset, data, start_write[offset], codes, latency_write);
+      if (codes != 8 && codes != 9)
+        fail($sformatf("ELEMENTS write at trigger offset %0d: refresh of %0d elements", offset, codes));
+      elements_new[offset] = (codes == 9);
+      previous = sweeps_seen();
+      access_against_start(1'b1, offset, data, start_read[offset], codes_read, latency_read);
+      if (data !== previous && data !== previous + 32'd1)
+        fail($sformatf("SWEEPS read at trigger offset %0d returns %08h, expected %08h or %08h",
+                       offset, data, previous, previous + 32'd1));
+      count_new[offset] = (data == previous + 32'd1);
+      if (start_read[offset] != start_write[offset] || codes_read != 8)
+        fail($sformatf("trigger offset %0d: first code %0d and %0d cycles after the two requests, %0d codes",
+                       offset, start_write[offset], start_read[offset], codes_read));
+      if (latency_first < 0)
+        latency_first = latency_write;
+      if (latency_write != latency_first || latency_read != latency_first)
+        fail($sformatf("trigger offset %0d: access latencies %0d and %0d cycles, %0d in the first probe",
+                       offset, latency_write, latency_read, latency_first));
+      if (offset > 0 && start_read[offset] != start_read[offset - 1] + 1)
+        fail($sformatf("trigger offset %0d moves the sweep start by %0d cycles", offset,
+                       start_read[offset] - start_read[offset - 1]));
+    end
+
+    // New count before the hit, new ELEMENTS after it
+    hit  = -1;
+    hits = 0;
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      if (!elements_new[offset] && !count_new[offset]) begin
+        hit = offset;
+        hits++;
+      end
+    end
+    if (hits != 1 || hit == 0 || hit == OFFSETS - 1) begin
+      fail($sformatf("%0d trigger offsets give the old value to both the ELEMENTS write and the SWEEPS read, %s",
+                     hits, "exactly one inside the range expected"));
+    end else begin
+      for (int offset = 0; offset < OFFSETS; offset++)
+        if (count_new[offset] != (offset < hit) || elements_new[offset] != (offset > hit))
+          fail($sformatf("trigger offset %0d: ELEMENTS %s, SWEEPS %s, around the start cycle at offset %0d", offset,
+                         elements_new[offset] ? "new" : "old", count_new[offset] ? "new" : "old", hit));
+      note($sformatf("SWEEPS read performed in the cycle of the sweep start at trigger offset %0d %s", hit,
+                     "returns the count before it"));
+    end
+    clock_at_speed();
+    set_elements(16);
+    monitor_on = 1'b1;
+    check_sweeps("SWEEPS after the reads against a sweep start");
+  endtask
+
+  // SWEEPS read with rst_n asserted in one cycle of the transfer
+  task automatic compute_reset_in_read(int offset);
+    logic [31:0] previous;
+    logic [31:0] data;
+    set_elements(16);
+    refresh();
+    previous = sweeps_seen();
+    host_raise(1'b0, REG_SWEEPS, 32'h0);
+    fork
+      begin
+        wait_cycle(request_cycle + offset);
+        mute_monitor();
+        rst_n = 1'b0;
+        #(reset_min_ns() * 1ns);
+        compute_reset_release();
+      end
+      host_finish(data);
+    join
+    if (ack_cycle < release_cycle && data !== previous)
+      fail($sformatf("rst_n %0d cycles into a SWEEPS read, acknowledged before the release: %08h, expected %08h",
+                     offset, data, previous));
+    if (ack_cycle >= release_cycle && data !== 32'h0)
+      fail($sformatf("rst_n %0d cycles into a SWEEPS read, acknowledged after the release: %08h, expected 0",
+                     offset, data));
+  endtask
+
+  task automatic compute_reset_mid_count();
+    logic [31:0] data;
+    int          first;
+    int          acked_before;
+    longint      read_cycles;
+
+    // Read raised during rst_n in mid-count
+    set_elements(16);
+    first = started;
+    start_stream(16, next_candidates());
+    idle_cycles(200);
+    stream_run = 1'b0;
+    fork
+      compute_reset(reset_min_ns());
+      begin
+        wait (rst_n === 1'b0);
+        idle_cycles(10);
+        host_raise(1'b0, REG_SWEEPS, 32'h0);
+        host_finish(data);
+        if (ack_cycle < release_cycle)
+          fail("a SWEEPS read raised during rst_n is acknowledged before the reset ends");
+        if (data !== 32'h0)
+          fail($sformatf("SWEEPS read raised during rst_n returns %08h after %0d refreshes, expected 0",
+                         data, started - first));
+      end
+    join
+    stream_on = 1'b0;
+    check_sweeps("SWEEPS after rst_n in mid-count");
+
+    // Read in the first cycle after rst_n
+    set_elements(16);
+    refresh();
+    refresh();
+    check_sweeps("SWEEPS before rst_n");
+    fork
+      compute_reset(reset_min_ns());
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        host_raise(1'b0, REG_SWEEPS, 32'h0);
+        host_finish(data);
+        if (data !== 32'h0)
+          fail($sformatf("SWEEPS read in the first cycle after rst_n returns %08h, expected 0", data));
+      end
+    join
+    set_elements(16);
+    refresh();
+    check_sweeps("SWEEPS after one refresh that follows rst_n");
+
+    // rst_n in each cycle of a read
+    read_register(REG_ID, data);
+    read_cycles  = ack_cycle - request_cycle;
+    acked_before = 0;
+    for (int offset = 0; offset <= read_cycles + 4; offset++) begin
+      compute_reset_in_read(offset);
+      acked_before += (ack_cycle < release_cycle);
+    end
+    note($sformatf("rst_n in each of %0d cycles of a SWEEPS read: %0d acknowledged before the release",
+                   read_cycles + 5, acked_before));
+    if (acked_before == 0 || acked_before == read_cycles + 5)
+      fail("rst_n in each cycle of a SWEEPS read never reaches both outcomes");
+  endtask
+
+  task automatic config_reset_mid_count();
+    logic [31:0] data;
+    logic [31:0] low;
+
+    // Read across cfg_rst_n in mid-count
+    set_elements(16);
+    low = sweeps_seen();
+    start_stream(16, next_candidates());
+    idle_cycles(150);
+    fork
+      config_reset(reset_min_ns());
+      begin
+        host_raise(1'b0, REG_SWEEPS, 32'h0);
+        host_finish(data);
+      end
+    join
+    idle_cycles(100);
+    stop_stream();
+    if (data < low || data > sweeps_seen())
+      fail($sformatf("SWEEPS read across cfg_rst_n returns %08h, outside %08h to %08h", data, low, sweeps_seen()));
+    check_sweeps("SWEEPS after cfg_rst_n in mid-count");
+
+    // Read in the first cycle after cfg_rst_n
+    fork
+      config_reset(reset_min_ns());
+      begin
+        wait (cfg_rst_n === 1'b0);
+        wait (cfg_rst_n === 1'b1);
+        host_raise(1'b0, REG_SWEEPS, 32'h0);
+        host_finish(data);
+        if (data !== sweeps_seen())
+          fail($sformatf("SWEEPS read in the first cycle after cfg_rst_n returns %08h, expected %08h",
+                         data, sweeps_seen()));
+      end
+    join
+    check_sweeps("SWEEPS after cfg_rst_n");
+  endtask
+
+  task automatic test_sweeps();
+    start_bench(1'b0);
+    check_register(REG_SWEEPS, 32'h0, ST_ALL, "SWEEPS after both resets");
+    writes_to_sweeps();
+    standard_setup(16, 16);
+    check_register(REG_SWEEPS, 32'h1, ST_ALL, "SWEEPS after one refresh");
+    update(0);
+    for (int count = 2; count <= 4; count++) begin
+      refresh();
+      check_register(REG_SWEEPS, 32'(count), ST_ALL, "SWEEPS after single refreshes");
+    end
+    held_and_overruns();
+    check_register(REG_SWEEPS, 32'h6, ST_ALL, "SWEEPS after six sweep starts from eight triggers");
+    writes_to_sweeps();
+    read_against_start();
+    config_reset_mid_count();
+    compute_reset_mid_count();
+    check_register(REG_ID, ID_VALUE, ST_ALL, "ID");
+  endtask
+
+  // ===========================================================================
+  // sweep_wrap: SWEEPS through 0xFFFF to 0 with one-element refreshes
+  // ===========================================================================
+
+  // Triggers every second cycle, which is the fastest that refresh_trigger allows
+  task automatic one_element_sweeps(int count);
+    for (int index = 0; index < count; index++)
+      trigger();
+    idle_cycles(4);
+    wait_outputs_idle(32);
+  endtask
+
+  task automatic test_sweep_wrap();
+    int first;
+    start_bench(1'b0);
+    clock_for_loading();
+    load_curves(6'b000001);
+    load_coordinates(1);
+    clock_at_speed();
+    set_elements(1);
+    update(0);
+    commit(0);
+    refresh();
+    first = started;
+    stream_refresh.elements   = 1;
+    stream_refresh.candidates = next_candidates();
+    stream_on = 1'b1;
+    one_element_sweeps(65534);
+    check_register(REG_SWEEPS, 32'h0000_ffff, ST_ALL, "SWEEPS after 65,535 sweep starts");
+    one_element_sweeps(1);
+    check_register(REG_SWEEPS, 32'h0, ST_ALL, "SWEEPS after 65,536 sweep starts");
+    one_element_sweeps(1);
+    stream_on = 1'b0;
+    check_register(REG_SWEEPS, 32'h1, ST_ALL, "SWEEPS after 65,537 sweep starts");
+    if (started - first != 65536)
+      fail($sformatf("%0d refreshes from 65,536 triggers", started - first));
+    check_register(REG_STATUS, 32'h0, ST_ALL, "STATUS after the one-element sweeps");
+  endtask
+
+  // ===========================================================================
   // Test selection
   // ===========================================================================
 
@@ -2036,14 +2394,16 @@
     read_cases(test_name == "workload");
     note($sformatf("test %s, clk high %0d ps, low %0d ps", test_name, speed_high_ps, speed_low_ps));
     case (test_name)
-      "smoke":    test_smoke();
-      "workload": test_workload();
-      "races":    test_races();
-      "banks":    test_banks();
-      "startup":  test_startup();
-      "access":   test_access();
-      "resets":   test_resets();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "smoke":      test_smoke();
+      "workload":   test_workload();
+      "races":      test_races();
+      "banks":      test_banks();
+      "startup":    test_startup();
+      "access":     test_access();
+      "resets":     test_resets();
+      "sweeps":     test_sweeps();
+      "sweep_wrap": test_sweep_wrap();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
     idle_cycles(20);
     finish_bench();
--- a/tests/cases/checks/reset_tb.sv
+++ b/tests/cases/checks/reset_tb.sv
@@ -142,7 +142,7 @@
     repeat (20) @(negedge clk);
 
     access(1'b0, 12'h000, 32'h0, read_data, done);
-    if (!done || read_data !== 32'h4850_4701) begin
+    if (!done || read_data !== 32'h4850_4702) begin
       $display("ID read gave %h, acknowledge %0d", read_data, done);
       failed++;
     end
@@ -167,6 +167,13 @@
       end
     end
 
+    // One sweep start since the reset
+    access(1'b0, 12'h007, 32'h0, read_data, done);
+    if (!done || read_data !== 32'h0000_0001) begin
+      $display("SWEEPS read gave %h, acknowledge %0d", read_data, done);
+      failed++;
+    end
+
     $display("checked %0d samples, %0d unknown", samples, unknowns);
     if (unknowns == 0 && failed == 0) begin
       $display("RESET PASS");
