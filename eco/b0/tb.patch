diff -ruN a/tb/huaraz_sch_tb.sv b/tb/huaraz_sch_tb.sv
--- a/tb/huaraz_sch_tb.sv	2026-12-25 04:32:11.710196721 +0000
+++ b/tb/huaraz_sch_tb.sv	2026-12-25 04:32:11.713408562 +0000
@@ -2305,6 +2305,473 @@
     final_checks();
   endtask
 
+  // Revision B0: entry registers behind leaf clock gates
+  // Each queue entry loads its bank and row, and its copy of its bank's open row, through gates of its own. The
+  // cases below load them in the first cycle after a sleep or a reset, over stale values that the checks of the
+  // channel model would catch. Rows from 'hB00_0000 up are used here only, so no command can hit on one of them
+  // unless that very row was commanded to that bank before.
+  localparam int STALE_ROW = 'hB00_0000;
+  localparam int QUEUE_PLACES = 16;
+
+  // The first host and kernel places of a channel left with bank 57. The host read takes the kernel read's row as
+  // its copy, and its grant moves the kernel entry's copy to the host read's row.
+  task automatic stale_entries(int channel, int row);
+    lone_kernel(channel, 57, row, 1);
+    lone_host(channel, 57, row + 1, 2);
+  endtask
+
+  // The answer to a request of a case, which must not be lost
+  task automatic expect_answer(int serial, string what);
+    logic [63:0] data;
+    bit lost;
+    wait_answer(serial, data, lost);
+    if (lost)
+      fail($sformatf("%s: the request was lost", what));
+  endtask
+
+  // Loads in the first cycle after a sleep
+  task automatic test_entry_wake();
+    int probe, reader;
+    for (int c = 0; c < 2; c++) begin
+      config_write(REG_CONTROL, 64'h0800);
+      configure_throttle(1, 1, 200, 2, 1, 4);
+      commit_descriptor(57, make_descriptor(1, make_line(0, STALE_ROW + 'h100 + c, 58, 3, c), 1, 1, '0, 0));
+
+      // The stale kernel read spends the bucket's only token, and the next one comes 256 cycles after it.
+      stale_entries(c, STALE_ROW + 16 * c);
+      mcycles(40);
+
+      // The first kernel entry after the wake, held by the empty bucket. A host read of its bank takes its open row
+      // copy, which a missed load leaves at the stale host row, a false hit.
+      launch(1, 57);
+      send_request(0, 0, make_line(0, STALE_ROW + 16 * c + 1, 58, 4, c), '0, -1, reader);
+      while (!requests[reader].commanded && !requests[reader].answered)
+        @(posedge mclk);
+      if (kernel_run[57].reads_issued != 0)
+        fail("testbench: the kernel read after the wake was granted before the host read of its bank");
+      expect_answer(reader, "host read behind a kernel read held by the bucket");
+      wait_generator_idle(1, 2000);
+      config_write(REG_THROTTLE, THROTTLE_RESET);
+      arm_token_bound();
+
+      // The first host entry after the wake
+      mcycles(40);
+      send_request(0, 0, make_line(0, STALE_ROW + 16 * c + 2, 59, 5, c), '0, -1, probe);
+      expect_answer(probe, "host read after a wake");
+    end
+    config_write(REG_CONTROL, CONTROL_RESET);
+    drain(5000);
+    final_checks();
+  endtask
+
+  // Loads in the first cycle after mrst_n, alone and with hrst_n, over entries left stale before it
+  task automatic test_entry_mreset();
+    int serials[$];
+    host_gap_percent = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int c = 0; c < 2; c++)
+        stale_entries(c, STALE_ROW + 'h200 + 16 * (2 * round + c));
+      for (int c = 0; c < 2; c++)
+        serials.push_back(new_request(0, 0, make_line(0, STALE_ROW + 'h300 + 2 * round + c, 59, 6, c), '0, 1, -1));
+      queue_in_reset(2 * round, serials);
+      foreach (serials[i])
+        expect_answer(serials[i], $sformatf("host read offered in the first cycle after %s", reset_name(2 * round)));
+      serials.delete();
+      for (int c = 0; c < 2; c++)
+        lone_kernel(c, 58, STALE_ROW + 'h400 + 2 * round + c, 7);
+      wait_generator_idle(0, 2000);
+    end
+    drain(5000);
+    final_checks();
+  endtask
+
+  // hrst_n alone while kernel reads run on both channels and host reads on the other channel. The port is held, so
+  // the grants of the kernel reads use up the credits, and the first host read after the reset stays in the first
+  // place while a second read of its bank takes its open row copy. A missed load leaves that copy at the stale
+  // kernel row, a false hit.
+  task automatic test_entry_hreset();
+    int serials[$];
+    for (int c = 0; c < 2; c++) begin
+      stale_entries(c, STALE_ROW + 'h500 + 16 * c);
+      run_descriptor(1, 48, 1, make_line(0, 'h4000, 10, 0, c), 800, 1 << 14, '0, 0);
+      run_descriptor(2, 49, 1, make_line(0, 'h4100, 11, 0, 1 - c), 800, 1 << 14, '0, 0);
+      host_channel = 1 - c;
+      host_gap_percent = 20;
+      traffic_on = 1;
+      traffic_left = 1000000;
+      mcycles(200);
+
+      // Host traffic stops short of the reset, so that the two reads are the first offered after it
+      traffic_on = 0;
+      host_gap_percent = 0;
+      while (host_queue.size() > 0 || host_presented >= 0)
+        @(posedge hclk);
+      cmd_ready_percent[c] = 0;
+      mcycles(30);
+      serials.push_back(new_request(0, 0, make_line(0, STALE_ROW + 'h600 + c, 59, 8, c), '0, 1, -1));
+      serials.push_back(new_request(0, 0, make_line(0, STALE_ROW + 'h500 + 16 * c, 59, 9, c), '0, 1, -1));
+      queue_in_reset(1, serials);
+      while (!requests[serials[1]].accepted)
+        @(posedge mclk);
+      mcycles(40);
+      if (requests[serials[0]].commanded || requests[serials[1]].commanded)
+        fail("testbench: a host read after hrst_n was granted while the port was held");
+      cmd_ready_percent[c] = 100;
+      foreach (serials[i])
+        expect_answer(serials[i], "host read offered in the first cycle after hrst_n alone");
+      serials.delete();
+      host_channel = -1;
+      wait_kernel_idle(8000);
+    end
+    drain(10000);
+    final_checks();
+  endtask
+
+  // Both queues of a channel filled right after a wake, with the port held
+  // Six reads first use up the credits. Then one queue fills with reads to 16 banks, and the other queue with
+  // reads to the same banks that must take each bank's row from those entries' open row copies. A lone read to
+  // each bank has left its row in the recent buffer or the table beforehand, so every read of the second queue is a
+  // hit. A scan with a stride of one bank and one row gives the kernel reads.
+  task automatic held_fill(int channel, bit kernel_first, int first_bank, int row_base);
+    int fillers[$];
+    int sources[$];
+    int readers[$];
+    int serial;
+    longint kernel_hits;
+    line_t base;
+    for (int b = 0; b < QUEUE_PLACES; b++)
+      lone_host(channel, first_bank + b, row_base + b, b);
+    mcycles(40);
+
+    cmd_ready_percent[channel] = 0;
+    for (int i = 0; i < 6; i++) begin
+      send_request(0, 0, make_line(0, row_base + 'h40 + i, 62, i, channel), '0, -1, serial);
+      fillers.push_back(serial);
+    end
+    while (!requests[fillers[5]].accepted)
+      @(posedge mclk);
+    mcycles(20);
+
+    kernel_hits = kernel_hit_count[channel];
+    base = make_line(0, kernel_first ? row_base + 'h80 : row_base, first_bank, 10, channel);
+    if (kernel_first) begin
+      run_descriptor(3, 60, 1, base, QUEUE_PLACES, (1 << 14) + (1 << 8), '0, 0);
+      mcycles(60);
+    end
+    for (int b = 0; b < QUEUE_PLACES; b++) begin
+      send_request(0, 0, make_line(0, kernel_first ? row_base + b : row_base + 'h80 + b, first_bank + b, 20 + b,
+                                   channel), '0, -1, serial);
+      if (kernel_first)
+        readers.push_back(serial);
+      else
+        sources.push_back(serial);
+    end
+    while (!requests[serial].accepted)
+      @(posedge mclk);
+    mcycles(20);
+    if (!kernel_first) begin
+      run_descriptor(3, 60, 1, base, QUEUE_PLACES, (1 << 14) + (1 << 8), '0, 0);
+      mcycles(60);
+    end
+
+    foreach (fillers[i])
+      if (requests[fillers[i]].commanded)
+        fail("testbench: a command left the held port");
+    cmd_ready_percent[channel] = 100;
+    foreach (readers[i])
+      while (!requests[readers[i]].commanded)
+        @(posedge mclk);
+    foreach (readers[i])
+      if (!requests[readers[i]].command_hit)
+        fail($sformatf("channel %0d: host read of bank %0d behind a full kernel queue was a row miss", channel,
+                       first_bank + i));
+    foreach (fillers[i])
+      expect_answer(fillers[i], "read that used up the credits");
+    foreach (sources[i])
+      expect_answer(sources[i], "host read of a full queue");
+    foreach (readers[i])
+      expect_answer(readers[i], "host read behind a full kernel queue");
+    wait_generator_idle(3, 4000);
+    if (!kernel_first && kernel_hit_count[channel] - kernel_hits != QUEUE_PLACES)
+      fail($sformatf("channel %0d: %0d of the %0d kernel reads behind a full host queue were row hits", channel,
+                     kernel_hit_count[channel] - kernel_hits, QUEUE_PLACES));
+  endtask
+
+  task automatic test_entry_fill();
+    config_write(REG_CONTROL, 64'h0800);
+    for (int c = 0; c < 2; c++) begin
+      held_fill(c, 0, 8, STALE_ROW + 'h1000 + 'h100 * c);
+      held_fill(c, 1, 32, STALE_ROW + 'h2000 + 'h100 * c);
+    end
+    config_write(REG_CONTROL, CONTROL_RESET);
+    drain(5000);
+    final_checks();
+  endtask
+
+  // Revision B0: open-row buffer and generator fields behind leaf clock gates
+  // A slot of the buffer of emptied banks loads one cycle after the grant that empties its bank, and a generator
+  // loads count, stride and result count one cycle after its launch. The cases below place these loads as close
+  // after a wake or a reset as the ports allow, over stale values that differ in every field and in both halves of a
+  // row. In the wake and mrst_n cases only eight banks of a channel are in play, so no slot is evicted and a read of
+  // the row that a slot holds must hit. A slot that missed its load keeps the older row and turns that hit into a miss.
+  localparam int RECENT_ROW = 'hC00_0000;
+  localparam int RECENT_BANK = 40;
+  localparam int FIELD_ROW = 'hD00_0000;
+
+  function automatic int recent_row(int channel, int bank, bit second);
+    return RECENT_ROW + 'h100 * channel + bank + (second ? 'h1_0810 : 0);
+  endfunction
+
+  // A lone host read whose command must be a row hit
+  task automatic hit_host(int channel, int bank, int row, int column, string what);
+    int serial;
+    bit hit;
+    send_request(0, 0, make_line(0, row, bank, column, channel), '0, -1, serial);
+    while (!requests[serial].commanded && !requests[serial].lost)
+      @(posedge mclk);
+    hit = requests[serial].command_hit;
+    expect_answer(serial, what);
+    if (!hit)
+      fail($sformatf("channel %0d: %s, bank %0d row %h was a row miss", channel, what, bank, row));
+  endtask
+
+  // An mrst_n empties the buffer, so eight lone reads then fill slots 0 to 7 in bank order on each channel.
+  task automatic recent_fill();
+    pulse_reset(1, 0, 32, 0);
+    config_write(REG_CONTROL, 64'h0800);
+    for (int c = 0; c < 2; c++)
+      for (int b = 0; b < 8; b++)
+        lone_host(c, RECENT_BANK + b, recent_row(c, b, 0), b);
+  endtask
+
+  // The read that wakes the queue frees its bank's slot and is the only entry of that bank, so its grant loads the
+  // same slot with the new row, at the fourth edge of the region. Nothing else runs there, so no load comes earlier.
+  task automatic test_recent_wake();
+    recent_fill();
+    for (int c = 0; c < 2; c++)
+      for (int b = 0; b < 8; b++) begin
+        mcycles(20);
+        lone_host(c, RECENT_BANK + b, recent_row(c, b, 1), 8 + b);
+        mcycles(20);
+        hit_host(c, RECENT_BANK + b, recent_row(c, b, 1), 16 + b, "read of a row that the buffer took after a wake");
+      end
+    config_write(REG_CONTROL, CONTROL_RESET);
+    drain(5000);
+    final_checks();
+  endtask
+
+  // Sixteen reads offered from the first hclk cycle after mrst_n load the emptied slots again, slot 0 first
+  task automatic test_recent_mreset();
+    int serials[$];
+    host_gap_percent = 0;
+    recent_fill();
+    for (int b = 0; b < 8; b++)
+      for (int c = 0; c < 2; c++)
+        serials.push_back(new_request(0, 0, make_line(0, recent_row(c, b, 1), RECENT_BANK + b, 8 + b, c), '0, 1, -1));
+    queue_in_reset(0, serials);
+    foreach (serials[i])
+      expect_answer(serials[i], "host read offered in the first cycle after mrst_n");
+    for (int c = 0; c < 2; c++)
+      for (int b = 0; b < 8; b++)
+        hit_host(c, RECENT_BANK + b, recent_row(c, b, 1), 16 + b, "read of a row that the buffer took after mrst_n");
+    drain(5000);
+    final_checks();
+  endtask
+
+  // hrst_n alone during three scans that read one line from each of 48 banks, with host traffic on the other
+  // channel. Every grant of the scans empties its bank, so the buffer loads a slot in almost every cycle across the
+  // end of the reset. Lone reads of 16 other banks fill the buffer first, so the scans' loads evict the slots in
+  // turn, and the round robin of three generators gives each slot a row of another scan, with other high and low
+  // row bits, at each load. A bank commanded after hrst_n rises was loaded after the table's rows were forgotten and
+  // is evicted after the reset, so a later read of its row must hit.
+  task automatic test_recent_hreset();
+    int serials[$];
+    int bank_row[int];
+    longint bank_cycle[int];
+    longint release_cycle;
+    longint last_cycle;
+    bit watching;
+    for (int c = 0; c < 2; c++) begin
+      bank_row.delete();
+      bank_cycle.delete();
+      watching = 1;
+      fork
+        while (watching) begin
+          @(negedge mclk);
+          if (c == 0 && ch0_cmd_valid && ch0_cmd_ready && ch0_cmd[1:0] == 2'b10) begin
+            bank_row[int'(ch0_cmd[8:3])] = int'(ch0_cmd[36:9]);
+            bank_cycle[int'(ch0_cmd[8:3])] = mcycle;
+          end
+          if (c == 1 && ch1_cmd_valid && ch1_cmd_ready && ch1_cmd[1:0] == 2'b10) begin
+            bank_row[int'(ch1_cmd[8:3])] = int'(ch1_cmd[36:9]);
+            bank_cycle[int'(ch1_cmd[8:3])] = mcycle;
+          end
+        end
+      join_none
+
+      for (int b = 48; b < 64; b++)
+        lone_host(c, b, RECENT_ROW + 'h7_0000 + 'h80 * c + b, 6);
+      for (int g = 1; g < 4; g++)
+        commit_descriptor(49 + g, make_descriptor(1, make_line(0, RECENT_ROW + 'h4_0000 * g + 'h80 * c, 16 * (g - 1),
+                                                               5, c), 16, (1 << 14) + (1 << 8), '0, 0));
+      cmd_ready_percent[c] = 30;
+
+      // Launches back to back, so that the scans start together
+      for (int g = 1; g < 4; g++) begin
+        logic [63:0] value;
+        value = '0;
+        value[1:0] = 2'(g);
+        value[13:8] = 6'(49 + g);
+        serials.push_back(new_request(1, 1, config_line(REG_LAUNCH, g), value, 1, -1));
+        host_queue.push_back(serials[g - 1]);
+      end
+      host_channel = 1 - c;
+      host_gap_percent = 20;
+      traffic_on = 1;
+      traffic_left = 1000000;
+      foreach (serials[i])
+        expect_answer(serials[i], "launch of a scan");
+      serials.delete();
+      while (bank_row.size() < 16)
+        @(posedge mclk);
+      pulse_reset(0, 1, 32, 32);
+      release_cycle = mcycle;
+      for (int g = 1; g < 4; g++)
+        wait_generator_idle(g, 4000);
+      last_cycle = 0;
+      foreach (bank_cycle[b])
+        if (bank_cycle[b] > last_cycle)
+          last_cycle = bank_cycle[b];
+      if (bank_row.size() != 48 || last_cycle < release_cycle + 8)
+        fail($sformatf("testbench: the scans of channel %0d saw %0d banks and ended at cycle %0d, hrst_n rose at %0d",
+                       c, bank_row.size(), last_cycle, release_cycle));
+      traffic_on = 0;
+      cmd_ready_percent[c] = 100;
+      wait_host_idle(8000);
+      watching = 0;
+
+      foreach (bank_cycle[b])
+        if (bank_cycle[b] >= release_cycle)
+          hit_host(c, b, bank_row[b], 40, "read of a row that a kernel read left after hrst_n");
+      host_channel = -1;
+      host_gap_percent = 0;
+    end
+    drain(10000);
+    final_checks();
+  endtask
+
+  // Fields of a filter descriptor, each away from the stale one's
+  function automatic logic [255:0] field_descriptor(int generator, bit stale);
+    int base_bank;
+    base_bank = 16 + 4 * generator + (stale ? 0 : 2);
+    return make_descriptor(2, make_line(0, FIELD_ROW + 'h10 * generator, base_bank, 0, generator % 2), stale ? 3 : 6,
+                           stale ? 2 : 258, make_line(0, FIELD_ROW + 'h10 * generator + 1, base_bank + 1, 0, 0),
+                           stale ? 5 : 2);
+  endfunction
+
+  task automatic stale_fields(int generator);
+    commit_descriptor(24 + generator, field_descriptor(generator, 1));
+    launch(generator, 24 + generator);
+    wait_generator_idle(generator, 4000);
+  endtask
+
+  // Configuration packets of a commit and, where asked, a launch
+  task automatic field_packets(int generator, bit commit, bit start, ref int serials[$]);
+    logic [255:0] word;
+    logic [63:0] value;
+    word = field_descriptor(generator, 0);
+    if (commit) begin
+      for (int w = 0; w < 4; w++)
+        serials.push_back(new_request(1, 1, config_line(REG_DESC_WORD0 + w, generator), word[w*64 +: 64], 1, -1));
+      serials.push_back(new_request(1, 1, config_line(REG_DESC_COMMIT, generator), 64'(28 + generator), 1, -1));
+    end
+    if (start) begin
+      value = '0;
+      value[1:0] = generator[1:0];
+      value[13:8] = 6'(28 + generator);
+      serials.push_back(new_request(1, 1, config_line(REG_LAUNCH, generator), value, 1, -1));
+    end
+  endtask
+
+  task automatic field_answers(string what, int serials[$]);
+    foreach (serials[i])
+      expect_answer(serials[i], what);
+    for (int g = 0; g < 4; g++)
+      if (kernel_run[28 + g].active && kernel_run[28 + g].generator == g)
+        kernel_run[28 + g].acknowledged = 1;
+  endtask
+
+  // A launch into the sleeping kernel region is taken in its first cycle, and the generator loads its fields in the
+  // second, after the table read.
+  task automatic test_fields_wake();
+    config_write(REG_CONTROL, 64'h0800);
+    for (int g = 0; g < 4; g++)
+      stale_fields(g);
+    for (int g = 0; g < 4; g++) begin
+      commit_descriptor(28 + g, field_descriptor(g, 0));
+      mcycles(20);
+      launch(g, 28 + g);
+      wait_generator_idle(g, 4000);
+    end
+    config_write(REG_CONTROL, CONTROL_RESET);
+    drain(5000);
+    final_checks();
+  endtask
+
+  // The descriptors are committed again after mrst_n, so the first launch is the sixth packet offered after it.
+  task automatic test_fields_mreset();
+    int serials[$];
+    host_gap_percent = 0;
+    for (int g = 0; g < 4; g++)
+      stale_fields(g);
+    for (int g = 0; g < 4; g++)
+      field_packets(g, 1, 1, serials);
+    queue_in_reset(0, serials);
+    field_answers("packet offered after mrst_n", serials);
+    for (int g = 0; g < 4; g++)
+      wait_generator_idle(g, 4000);
+    drain(5000);
+    final_checks();
+  endtask
+
+  // Two generators scan while hrst_n pulses, and launches of the other two are the first packets after it
+  task automatic test_fields_hreset();
+    int serials[$];
+    int tested[2];
+    for (int round = 0; round < 2; round++) begin
+      tested[0] = round == 0 ? 2 : 0;
+      tested[1] = tested[0] + 1;
+      foreach (tested[i]) begin
+        stale_fields(tested[i]);
+        field_packets(tested[i], 1, 0, serials);
+      end
+      foreach (serials[i])
+        host_queue.push_back(serials[i]);
+      field_answers("descriptor commit", serials);
+      serials.delete();
+
+      for (int g = 0; g < 4; g++)
+        if (g != tested[0] && g != tested[1])
+          run_descriptor(g, 44 + g, 1, make_line(0, FIELD_ROW + 'h100 + g, 30 + g, 0, g % 2), 300, 3, '0, 0);
+      traffic_on = 1;
+      traffic_left = 1000000;
+      host_gap_percent = 20;
+      mcycles(150);
+      traffic_on = 0;
+      host_gap_percent = 0;
+      while (host_queue.size() > 0 || host_presented >= 0)
+        @(posedge hclk);
+      foreach (tested[i])
+        field_packets(tested[i], 0, 1, serials);
+      queue_in_reset(1, serials);
+      field_answers("launch offered in the first cycle after hrst_n alone", serials);
+      serials.delete();
+      wait_kernel_idle(8000);
+    end
+    drain(10000);
+    final_checks();
+  endtask
+
   // Random mix of all traffic
   task automatic test_random();
     int generator, id;
@@ -2469,6 +2936,16 @@
         "held_id_read": test_held_id_read();
         "id_write": test_id_write();
         "latency_window": test_latency_window();
+        "entry_wake": test_entry_wake();
+        "entry_mreset": test_entry_mreset();
+        "entry_hreset": test_entry_hreset();
+        "entry_fill": test_entry_fill();
+        "recent_wake": test_recent_wake();
+        "recent_mreset": test_recent_mreset();
+        "recent_hreset": test_recent_hreset();
+        "fields_wake": test_fields_wake();
+        "fields_mreset": test_fields_mreset();
+        "fields_hreset": test_fields_hreset();
         default: fail($sformatf("unknown test %s", names[i]));
       endcase
     end
diff -ruN a/tb/huaraz_tb_pkg.sv b/tb/huaraz_tb_pkg.sv
--- a/tb/huaraz_tb_pkg.sv	2026-12-25 04:32:11.710511480 +0000
+++ b/tb/huaraz_tb_pkg.sv	2026-12-25 04:32:11.713537133 +0000
@@ -22,7 +22,7 @@
   localparam int REG_GEN_STATUS0 = 'h18;
   localparam int REG_GEN_WRITES0 = 'h1C;
 
-  localparam logic [63:0] ID_VALUE = 64'h4855_4152_415A_0002;
+  localparam logic [63:0] ID_VALUE = 64'h4855_4152_415A_0003;
   localparam logic [63:0] CONTROL_RESET = 64'h0810;
   localparam logic [63:0] THROTTLE_RESET = 64'd256 | (64'd16 << 10) | (64'd222 << 20) | (64'd2 << 36) | (64'd8 << 40)
                                            | (64'd4 << 48);
