Units and their boundaries
==========================

The block is one flat level, ``huaraz_sch``, built from the units below. This page gives the signals between them and
their cycle relations. The ports, registers and visible behaviour are in the interface specification. The page
describes release 1.1, whose channel statistics are marked as such. Release 1.0 has none of that logic.

All logic is clocked on the rising edge. Every register has a synchronous reset or none, since the kit's scan flops have
no asynchronous reset. ``m_rst`` and ``h_rst`` are registered, active high, synchronous resets of the ``mclk`` and
``hclk`` domains. ``h_rst_m`` is the ``hclk`` domain's reset seen in ``mclk`` (a synchronized level), and ``m_rst_h``
the reverse. A gated unit is clocked by ``region_clk[r]`` and receives ``m_rst`` like every other ``mclk`` register.
Since a region's clock runs during ``m_rst``, a synchronous reset reaches it.

Cycle ``k`` is the clock period that starts at edge ``k``. "Registered" means the value in cycle ``k`` was computed in
cycle ``k-1``.

Regions and readiness
---------------------

.. list-table::
   :header-rows: 1

   * - Index
     - Region
     - Unit
   * - 0, 1
     - channel queue 0, 1
     - ``u_chq0``, ``u_chq1``
   * - 2, 3
     - staging buffer 0, 1
     - ``u_stage0``, ``u_stage1``
   * - 4
     - kernel engine
     - ``u_kernel``

``u_clocking`` holds one enable register per region, in ungated ``mclk`` logic, next to the region's clock gate.
Its next value is ``m_rst | region_busy[r] | (hold_count[r] != 0)``, where the hold counter reloads to
``hold_cycles`` whenever ``region_busy[r]`` is 1 and counts down otherwise. ``region_next_on[r]`` is that next value.
The gate is an ICG cell (``ENA`` = the enable register, ``SE`` = ``scan_en``), so the region is clocked at edge ``k+1``
exactly when the enable register is 1 in cycle ``k``.

``region_open[r]`` is the registered bit "the region is clocked at the next edge and is not in reset": the enable
register AND NOT ``m_rst``. Every ready into a gated region is the unit's own readiness (from its frozen state) ANDed
with its ``region_open``. This AND is the only logic on the path, so a handshake completes only at an edge that the
region sees.

``region_busy[r]`` is formed at the top from each region's own ``busy`` output (registered state: work held, entries
valid, commands in flight) and every valid that targets the region (see ``huaraz_sch.sv``).

Ingress (``u_ingress``)
-----------------------

Asynchronous FIFO, 64 deep and 128 bits wide, on two 64x64 register files (``u_rf_lo`` bits 63:0, ``u_rf_hi`` bits
127:64; write port on ``hclk``, read port on ``mclk``), with Gray pointers through two-flop synchronizers. The FIFO is
held empty while either domain is in reset: the write side uses ``h_rst | m_rst_h``, the read side ``m_rst | h_rst_m``.
``host_req_ready`` is "not full" AND NOT (``h_rst`` or ``m_rst_h``).

On ``mclk`` the head is read from the register file (address in cycle ``k``, data in cycle ``k+1``) and decoded
straight from the register file output into one head register. A memory request needs a free outstanding-table index
of its channel (``index_available[c]``). It then offers ``host_enq_valid[c]`` with ``host_enq_write``,
``host_enq_location``, ``host_enq_index = index_next[c]`` and ``host_enq_tag``. The transfer happens in a cycle in which
``host_enq_valid[c] & host_enq_ready[c]``. The throttle sees that same AND as ``alloc_valid[c]``. ``wake_chq[c]`` is
raised two cycles before the head can offer a request to channel ``c``, from the register file output of the
following request. A configuration packet is offered on ``cfg_*`` instead. Its write data (``cfg_wdata``) comes straight
from the register file output, so no read is issued while a configuration packet is in the head or moves into it, and
each packet costs one extra cycle. At most one request leaves per cycle, in FIFO order. The head offers nothing while
the read side is in reset.

Throttle (``u_throttle``) and buckets (``u_bucket0``, ``u_bucket1``)
--------------------------------------------------------------------

Ungated. Per channel: two 128-bit maps, ``used`` and ``sent``, and the 128x64 register file ``u_table0`` or
``u_table1`` that holds timestamp (32), host tag (16) and write (1) of each outstanding index. An index is free (00),
allocated (10), sent (11) or stale (01). ``index_next[c]`` and ``index_available[c]`` are registered, and never name an
index that was allocated in the cycle before. ``index_next[c]`` is picked among the free indices other than the
current one, so a freed index can be named one cycle later. ``alloc_valid[c]`` allocates ``index_next[c]`` and writes
its table word with the current 32-bit timestamp. ``issued_valid[c]`` with ``issued_index[c]`` marks an index as sent
to the channel. The queue reports a host command as sent before the command can leave, so no completion comes before
its report.

Completion front: two completion slots per channel. A kernel completion (tag bit 7) waits in its slot and is offered
to the kernel unit on ``kernel_cpl_*`` (tag bits 6:0), the older first. A host completion accepted in cycle ``a``
reads its table word in cycle ``a+1`` and frees the index. In cycle ``a+2`` the latency is computed from the table
word, the latency sample is registered, and the response enters a four-entry queue that offers it on ``rsp_*[c]``.
Nothing after the acceptance waits, so the sample always reaches the bucket in time. ``chN_cpl_ready`` is registered.
It is 1 when a slot will be free and the response queue has room for every host completion that could still reach it
without draining. So one channel takes a completion every cycle while egress takes its responses.

An ``hclk`` reset is seen as ``h_rst_m``. While it is 1 the throttle discards the responses waiting for egress and
drops every host completion, since all of them are from before the reset. In the first cycle after it, ``used`` is
cleared: the allocated indices are free again, because the queues have dropped their host entries, and the sent ones
turn stale. A completion of a stale index, or one read in that first cycle, frees the index and gives no sample and no
response. This holds however many resets pass before the completion comes.

The running average, the rate and its floor follow the interface specification. ``kernel_rate`` is registered and goes
to both buckets. A bucket's ``mask_open`` is registered from the bucket's next value, where ``kernel_grant`` (the
channel's grant this cycle went to a kernel entry) spends one token.

Channel queue (``u_chq0``, ``u_chq1``)
--------------------------------------

Host and kernel queues of ``QUEUE_DEPTH`` entries, arbitration state in flops, payload in ``u_payload_host`` and
``u_payload_kernel`` (32x46 register files, one word per entry, addressed by entry number), and the open-row table
``u_open_row`` (64x28 SRAM). ``host_enq_ready``, ``kread_ready`` and ``kwrite_ready`` are "has a free entry" AND
``region_open``. The kernel queue takes at most one entry per cycle: ``kread_ready`` is 0 while ``kwrite_valid`` is 1.
A request transferred in cycle ``k`` waits in an input register in cycle ``k+1`` and is an entry from cycle ``k+2``,
so it can be granted in cycle ``k+2`` at the earliest. While ``h_rst_m`` is 1 the host queue drops its entries and
the host request in its input register, and takes none. A host entry can still be granted in the first cycle of
``h_rst_m``, and its ``issued_valid`` then comes while ``h_rst_m`` is still 1.

A grant is decided in cycle ``k`` from registered eligibility and written at edge ``k+1``. ``kernel_grant`` is 1 in
cycle ``k`` when that grant goes to a kernel entry. ``issued_valid`` and ``issued_index`` report a host grant once its
index has been read from the payload, at most three cycles after the grant. For a granted kernel write,
``stage_read_soon`` is 1 in the cycle before ``stage_read_valid``, and ``stage_read_valid`` comes at least two cycles
after the grant cycle. ``stage_read_soon`` can also be 1 in a cycle that no read follows, while commands wait for
``cmd_ready``. The staging buffer samples ``read_slot`` at the end of the ``stage_read_valid`` cycle and
``stage_read_data`` is valid in the next cycle, until the next read.

Commands leave through an output buffer in grant order. The buffer and the commands in formation together never exceed
the credits that the grant logic counts, so the late ``cmd_ready`` is only registered into the buffer's pointers and
never reaches the grant. ``busy`` is 1 while a request is in an input register, any entry is valid, or any command
is in formation or buffered.

Staging buffer (``u_stage0``, ``u_stage1``)
-------------------------------------------

64 slots of 512 bits in two 64x256 SRAMs (``u_ram_lo`` bits 255:0, ``u_ram_hi`` bits 511:256), a free-slot map and a
small queue of staged writes waiting for the kernel queue. ``result_ready`` is 1 when a slot and a place in that queue
are free, the SRAM port is free in this cycle (no ``read_valid``), and ``region_open``. A result writes its slot at the
end of the transfer cycle, and the staged write (location of ``result_line``, descriptor, slot) is offered on
``kwrite_*`` from the next cycle. ``room`` is registered from the next state, so in the cycle in which it is seen it
means at least two free slots and two free places. A slot is freed at the end of its staging read cycle. The SRAM output
holds the data until the next read, so the slot can be written again in the cycle after. ``busy`` is 1 while any slot
is in use.

North ready (``u_north_ready``)
-------------------------------

Ungated. ``eng_res_ready`` is a register whose next value is ``region_next_on`` of both staging regions and the kernel
region AND both ``stage_room`` AND NOT either ``stage_read_soon`` AND NOT ``m_rst``. ``eng_res_taken`` is
``eng_res_valid & eng_res_ready``.

Kernel engine (``u_kernel``)
----------------------------

Descriptor table ``u_desc`` (64x256 SRAM), the 256-bit assembly register, four address generators, the result input
register and the result address counters. ``desc_ready`` is the engine's readiness AND ``region_open``. ``desc_op`` is
0 for a word write (``desc_word``), 1 for a commit and 2 for a launch, with ``desc_data`` as the configuration write
data. ``kernel_status`` is the value of the status register ``status_index`` (combinational). In release 1.1,
``desc_clear`` beside ``desc_valid`` clears the error counts (see Channel statistics). A commit writes
``u_desc`` and a launch reads it in the ``desc_*`` handshake cycle, so its one port needs no arbiter. The generator
starts in the next cycle from the SRAM output and keeps its own copy of the fields.

The result input register captures ``eng_res_data`` and ``eng_res_id`` at the end of each cycle with
``eng_res_taken``. In the next cycle the engine finds the running filter generator of that id, forms the line address
``result_base + count``, and offers it on ``result_valid[line[0]]`` with ``result_data``, ``result_line`` and
``result_desc``. It holds the result (``result_held``) until the stage takes it. Generators offer reads on
``kread_valid[c]``, one per channel per cycle, round robin among generators, through one offer register per channel
that is refilled in the cycle it is taken. ``cpl_*`` take kernel completions, which are registered once before they are
counted.
``busy`` is 1 while a generator is running, a result is held, or a request is waiting.

Configuration (``u_config``) and egress (``u_egress``)
------------------------------------------------------

Ungated. ``u_config`` holds the registers of the interface specification and answers each packet once on ``rsp_*``
(egress input 2). It takes a new packet only when its response register is free. While ``h_rst_m`` is 1 it discards
its pending response and any read in progress. Descriptor writes and launches go to the kernel on ``desc_*``, and the
packet's acknowledge waits for ``desc_ready``. In release 1.1 a clear of a statistics register or of
``KERNEL_ERRORS`` waits in the same way for the region that it clears.

``u_egress`` writes one response per cycle into its FIFO, round robin over its three inputs, on two 32x46 register
files (``u_rf_lo`` bits 45:0, ``u_rf_hi`` bits 91:46; write on ``mclk``, read on ``hclk``). Its inputs are ready only
while the FIFO has room and neither domain is in reset. The register files' output registers drive ``host_rsp_hdr``
directly, and a new read is issued in the cycle in which the held response leaves.

Channel statistics (release 1.1)
--------------------------------

Release 1.1 puts the statistics logic in two units of its own and joins them to the 1.0 logic through a few gates. We
kept the 1.0 cones as they were, because the change is made as an ECO on the routed 1.0 block, and a rewritten cone
would have to be placed again on whatever sites are left.

``u_stats`` in each channel queue (``huaraz_chq_stats``) holds the grant count and the hit count, 32 bits each, in 64
flops on the queue's regional clock. At each edge the grant count adds ``grant_valid_q`` and the hit count adds
``grant_valid_q & grant_hit_q``, modulo 2\ :sup:`32`. These are the grant stage registers, set for the one cycle after
each grant and read by command formation, so the counts agree with the hit bits of the commands and the grant loop
gains no logic. A byte of a count steps when every byte below it is all ones, and three registered flags per count
say which of the lower bytes are, taken from the next count. The carry into the top byte is then an AND of three
flags, where a plain 32-bit increment put 26 gates between the count registers and missed 900 MHz by 500 ps in the
first ECO trial. A unit holds 70 flops.
The counts leave the queue as ``stats_counts`` (hits in 63:32, grants in 31:0). The clear
input is ``stats_clear & region_open``. It loads the counts with the grant stage alone, ``{31'd0, grant_valid_q}`` and
``{31'd0, grant_valid_q & grant_hit_q}``, so a grant in the grant stage at the clearing edge is counted after the
clear.

A clear is a transfer into a gated region like any other. ``u_config`` raises ``stats_clear_valid[N]`` while a write
of ``CH0_STATS`` or ``CH1_STATS`` is at the ingress head and the response register is free
(``cfg_valid & cfg_write & !rsp_valid`` and the index), and its ready is ``region_open[N]``. The valid is ORed into
``region_busy`` of that queue, so a sleeping queue's enable register is set at the next edge and ``region_open``
follows. The packet's acceptance ``cfg_ready`` holds ``stats_accept``, which is 0 while a clear write waits for a
region that is not open. So the handshake completes exactly in the cycle in which ``u_config`` takes the packet, and
the queue applies the clear at that edge and no other. The response register is written at the same edge.

The clear of ``KERNEL_ERRORS`` goes to the kernel on ``desc_clear``, beside ``desc_valid`` and ``desc_op``, with
``desc_ready`` (the kernel's ``region_open``) as its ready. ``desc_clear`` is ORed into the kernel's ``region_busy``.
In ``u_kernel``, ``desc_clear & region_open`` sets ``launch_drops`` and ``result_drops`` to 0 and wins over an
increment of the same cycle.

``u_stats`` in ``u_config`` (``huaraz_config_stats``) has no flops. It decodes the indices 0x05, 0x06 and 0x16 into
the clear requests, forms ``stats_accept``, and selects the counts of the addressed queue for a read. A read needs no
handshake, because a sleeping queue's counts hold still. ``response_data`` takes the selected 64 bits at the edge that
takes the packet, straight from the queue's flops.

The gates that join the new units to the 1.0 logic:

.. list-table::
   :header-rows: 1

   * - Place
     - Gate
     - 1.0 signal
   * - ``huaraz_sch``
     - OR of ``stats_clear_valid[N]``
     - ``region_busy`` of channel queue N
   * - ``huaraz_sch``
     - OR of ``desc_clear``
     - ``region_busy`` of the kernel engine
   * - ``u_config``
     - AND of ``stats_accept``
     - ``cfg_ready``
   * - ``u_config``
     - 2:1 mux of 64 bits, selected for indices 0x05 and 0x06
     - ahead of ``response_data``
   * - ``u_kernel``
     - clear term on ``desc_clear & region_open``
     - ``launch_drops``, ``result_drops``

``m_rst`` clears the counts. The statistics units do not see ``h_rst_m``. While it is 1, ``cfg_valid`` is 0 because
the ingress read side is in reset, so no clear request rises, and a clear still in the head is flushed with it before
it can start.

The counters sit behind the queues' regional gates, so the gated share of ``mclk`` flops stays above 90%. The 1.1
block has 13,446 gated of 14,783 ``mclk`` flops (91.0%, the clock check of run R11). The same 140 flops in the ungated
configuration unit would give 13,306 of 14,783, 90.0%.

Memory wrappers
---------------

Each SRAM or register file is used through a wrapper (``huaraz_rf_64x64``, ``huaraz_rf_32x46``, ``huaraz_rf_128x64``,
``huaraz_ram_64x28``, ``huaraz_ram_64x256``) that instantiates the kit macro as ``u_mem``. Register files have a
synchronous read port (``ren_in``, ``raddr_in``, data in the next cycle) and a write port with a bit mask. The SRAMs
have one port (``ce_in``, ``we_in``, ``addr_in``) and give read data in the next cycle. The project's own simulation
models, with the LEF's pin names, are in ``rtl/macros``. They model the signal pins only. A read output holds until the
next read, a write with ``ce_in`` leaves the SRAM output as it was, and a register file read of a word that is written
at the same edge returns the old word. Where the two ports have different clocks, such a read is undefined, and the
FIFOs never make one.
