Huaraz-SCH interface specification
==================================

Huaraz-SCH schedules the DRAM requests of one instance of the pooled-memory controller. Host request headers arrive on
``hclk``, are sorted into a host queue and a kernel queue for each of the two channels, and leave as commands on
``mclk``. This page gives everything that is seen at the ports and in the configuration registers. A testbench built
from this page alone must be able to check the block.

The page describes release 1.1. Release 1.0 is the same block without what is marked as release 1.1 (the channel
statistics registers and the clear of ``KERNEL_ERRORS``). Nothing else at the ports differs between the two. Grade
8000 (releases 2.0 and 2.0.1, revision A0) has the function of 1.1 with ``mclk`` at 1.0 GHz. Its revision A1
(release 2.1) differs from A0 only in two register values, ``ID`` and the reset value of
``THROTTLE.latency_target``, which the table of registers gives per release. Revision B0 (release 2.2) has A1's
function and differs from it only in ``ID``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``mclk``
     - Main clock, 1.1111 ns (900 MHz). Channel, engine and configuration logic run on it.
   * - ``hclk``
     - Host clock, 1.000 ns (1 GHz), asynchronous to ``mclk``. Only the host request and response ports use it.
   * - ``mrst_n``
     - Reset of the ``mclk`` domain, active low, asynchronous at the port.
   * - ``hrst_n``
     - Reset of the ``hclk`` domain, active low, asynchronous at the port.
   * - ``scan_en``
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - Scan chains, shifted at 10 ns on both clock ports with ``scan_en`` = 1. ``scan_out`` is 0 in the RTL.

Both resets are sampled by two-flop synchronizers and one more register, so assertion and release both take effect at
the third rising edge of their own clock after the port changes. A reset must be held low for at least **32 cycles of
its own clock**. This covers the synchronizers, the cross-domain reset indication (two cycles of the other clock), the
release of the FIFOs on both sides, and the flush of the host entries that an ``hclk`` reset starts.

No port accepts a transfer while the logic behind it is in reset. While either reset is asserted, and until the block
has left reset, ``host_req_ready`` and ``host_rsp_valid`` are 0, for ``hrst_n`` from the edge at which its assertion
takes effect, and for ``mrst_n`` alone from the second or third ``hclk`` edge after the ``mclk`` edge at which its
assertion takes effect (a request accepted before then is lost). While ``mrst_n`` is asserted, ``ch0_cmd_valid`` and
``ch1_cmd_valid`` are 0 from the edge at which the assertion takes effect, and the registered ``ch0_cpl_ready``,
``ch1_cpl_ready`` and ``eng_res_ready`` from the edge after it. Every ready rises by itself within **16 cycles** of its
clock after both resets are released, and a request held valid from the first cycle after a reset is accepted then.
``host_req_ready`` also waits for the ``mclk`` side, because the ingress FIFO is held in reset while either domain is.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``mrst_n`` alone
     - Clears every queue, table valid bit, counter and configuration register, and both FIFOs. Requests that the block
       had accepted and not answered are lost and get no response. The channel controllers and the engine share
       ``mrst_n``, so no completion or engine result from before the reset arrives after it (integration requirement).
   * - ``hrst_n`` alone
     - Empties both FIFOs. Host requests still queued are removed without a command, and their outstanding-table indices
       are freed. Host requests already sent to a channel are marked stale, and their completions are dropped without a
       response, however many ``hrst_n`` resets pass first, so that no old response answers a new request with a reused
       tag. Configuration reads in progress and responses waiting for the egress FIFO are discarded. Kernel work goes
       on unchanged.

Host request port (west, ``hclk``)
----------------------------------

``host_req_valid``, ``host_req_ready`` and ``host_req_hdr[127:0]`` form a valid/ready handshake. A header transfers in
a cycle in which both are 1. ``host_req_valid`` must not fall, nor the header change, until the transfer.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``write``
     - 1 for a write (MemWr), 0 for a read (MemRd)
   * - 16:1
     - ``tag``
     - Host tag, returned in the response. The host must not reuse a tag that is outstanding.
   * - 63:17
     - ``line[46:0]``
     - Line address (64-byte units)
   * - 127:64
     - ``data``
     - Configuration write data. Ignored for memory requests.

The line address is mapped as follows.

.. list-table:: Line address map
   :header-rows: 1

   * - Bits of ``line``
     - Field
   * - 0
     - channel
   * - 7:1
     - column (line within the row)
   * - 13:8
     - bank (bank group and bank, 64 per channel)
   * - 41:14
     - row (28 bits)
   * - 46:42
     - window: ``5'h1F`` marks a configuration packet, any other value a memory request

A configuration packet addresses register ``line[7:0]``. Its other address bits are ignored.

Host data never passes through the block. The channel controller moves write data and read data by the completion tag
of the command.

Host response port (west, ``hclk``)
-----------------------------------

``host_rsp_valid``, ``host_rsp_ready`` and ``host_rsp_hdr[91:0]`` form a valid/ready handshake with the same rules.
Every accepted host request gets exactly one response, unless a reset intervenes as described above.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 read completion (data follows on the host data path by tag), 1 write completion, 2 configuration read data,
       3 configuration write acknowledge
   * - 17:2
     - ``tag``
     - The request's host tag
   * - 81:18
     - ``data``
     - Register value for kind 2, else 0
   * - 91:82
     - ``latency``
     - For kinds 0 and 1: ``mclk`` cycles from the request's enqueue to its completion's acceptance, saturating at 1023.
       0 for kinds 2 and 3.

Responses leave in the order in which they were written into the egress FIFO. The egress FIFO takes one response per
``mclk`` cycle, round robin among channel 0 completions, channel 1 completions and configuration responses. So the
order of responses to requests on different channels, or between a configuration packet and a memory request, is free.

Channel ports (east, ``mclk``), for N = 0 and 1
-----------------------------------------------

``chN_cmd_valid``, ``chN_cmd_ready``, ``chN_cmd[63:0]`` and ``chN_wdata[511:0]`` carry one command per transfer.
``chN_wdata`` is meaningful only for a kernel write and holds the staged result.

.. list-table:: Command
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``write``
     - 1 write, 0 read
   * - 1
     - ``kernel``
     - 1 for a kernel queue entry, 0 for a host entry
   * - 2
     - ``hit``
     - 1 if the scheduler took the bank's row to be open. A hint only; the controller manages its rows.
   * - 8:3
     - ``bank``
     -
   * - 36:9
     - ``row``
     -
   * - 43:37
     - ``column``
     -
   * - 51:44
     - ``cpl_tag``
     - Completion tag, returned on ``chN_cpl_tag``. Bit 7 is ``kernel``. For a host command bits 6:0 are its
       outstanding-table index. For a kernel command bit 6 is ``write`` and bits 5:0 are the descriptor id.
   * - 63:52
     - ``sequence``
     - Command count of the channel, modulo 4096, starting at 0 after ``mrst_n``

``chN_cpl_valid``, ``chN_cpl_ready`` and ``chN_cpl_tag[7:0]`` return one completion per command, in any order. For a
host read the completion means the data has gone to the host; for a kernel read it has gone to the engine. The
engine accepts kernel read data whatever ``eng_res_ready`` says, so a kernel read never waits for the result stream.

The controller may hold ``chN_cmd_ready`` low for any number of cycles. A ready that arrives late in the cycle (550 ps)
costs no grant: with ``chN_cmd_ready`` held at 1, a channel with work issues one command every ``mclk`` cycle.

Engine result port (north, ``mclk``)
------------------------------------

``eng_res_valid``, ``eng_res_ready``, ``eng_res_data[511:0]`` and ``eng_res_id[5:0]`` carry one filter result. The id is
the descriptor id of a running filter descriptor. The k-th result of a descriptor (counting from 0) is written to line
``result_base + k``, through the staging buffer of that line's channel, as a kernel write. A result whose id matches no
running filter descriptor, or that comes after the descriptor's ``result count`` results, is dropped and counted in
``KERNEL_ERRORS``.

``eng_res_ready`` is registered. It is 1 only when both staging buffers will be clocked in the next cycle, each has
room for two more results, and neither has a staging read in the next cycle. It is also 0 while a granted kernel write
of either channel waits for its staging read, as it does while that channel's commands wait for ``chN_cmd_ready``, so
one stalled channel holds back the results of both. An ``eng_res_valid`` wakes the kernel region and both staging
regions. A result is work of both staging buffers in its transfer cycle and the cycle after it, so the hold time shows
here: after a lone result accepted in cycle ``c``, while its descriptor still runs, the last cycle in which
``eng_res_ready`` is 1 is ``c + CONTROL.hold_cycles + 2``.

Scheduling rules
----------------

Each channel has a host queue and a kernel queue of ``QUEUE_DEPTH`` entries each (16 in this build). In every
``mclk`` cycle each channel grants at most one entry.

1. An entry is eligible if it is valid, no older valid entry of the same queue has the same bank and row, and, for a
   kernel entry, the channel's token mask is open.
2. Among eligible entries, row hits win. Among those, the oldest (by enqueue cycle) wins.
3. A starvation guard counts grants that passed over the oldest eligible entry. When the count reaches
   ``CONTROL.starve_limit`` the next grant goes to the oldest eligible entry, and the count restarts. Only that forced
   grant restarts the count. A grant that goes to the oldest eligible entry by itself leaves it unchanged.
4. An entry is a row hit when the open row that the scheduler holds for its bank equals the entry's row. The scheduler's
   open row of a bank is the row of the last command granted to that bank, or unknown. An unknown row is never a hit.
   The scheduler may forget a bank's open row (the row table is a hint), which costs a hit and never gives a false one.
5. Host and kernel enqueues of the same cycle are ordered host first.

Where requests meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one source (host, or kernel) to the same bank and row
     - Granted in arrival order, whatever their hit bits
   * - A host and a kernel request to the same address
     - The order is free; each is granted once
   * - Host and kernel enqueue in the same cycle
     - Both are taken; the host entry counts as older
   * - Open-row table port (one per channel)
     - Lookups win; a table write that finds no free cycle is dropped and the bank's row becomes unknown
   * - Staging SRAM port (one per buffer)
     - A staging read for a granted kernel write wins over a result write, so a buffer whose channel reads every
       cycle takes no result, and one that reads every other cycle takes at most one result every two cycles
   * - Egress write port
     - One response per cycle, round robin among channel 0, channel 1 and configuration
   * - Outstanding-table indices (128 per channel)
     - Allocated at host enqueue, freed at completion. A request waits at the ingress head while its channel has none
       free, and requests behind it wait too, for either channel.
   * - Ingress head
     - Requests leave the ingress FIFO in order. A request whose channel's host queue is full blocks the requests
       behind it, whatever their channel.
   * - Token bucket of a channel
     - Each kernel grant spends one token. The bucket saturates at its depth and at zero. A token never gives two grants.
   * - Command output buffer
     - Commands leave in grant order; none is lost or repeated

Kernel writes are enqueued only after their result is in the staging SRAM. A kernel read is enqueued into the kernel
queue of its line's channel. The kernel queue takes at most one entry per cycle, a staged write ahead of a read.

QoS throttle
------------

The throttle measures host read latency: at a host read completion, ``latency = now - timestamp``, where the timestamp
was taken at enqueue from a 32-bit ``mclk`` cycle counter (the difference is taken modulo 2^32, so it is right across
the counter's wrap). The latency is the number of ``mclk`` cycles from the enqueue to the completion's acceptance, and
the average takes it as at most 65535. Lone requests to one bank and row that differ only in when their completions are
accepted report latencies that differ by exactly as many cycles.

A running average takes one sample per channel per cycle: ``avg += (latency - avg) >> THROTTLE.avg_shift`` for each
sample. The difference is signed and the shift rounds down. Both samples of one cycle are taken against the average at
the start of that cycle, and the result is held within 0 to 65535. While no host read is outstanding on either
channel, the average decays towards zero by ``avg >> avg_shift``, and by at least 1, every 16 cycles. After an
``hrst_n`` reset alone, host reads that the reset removed from the queues can still count as outstanding until the
channel has nothing outstanding.

The kernel token rate, in 1/256 token per cycle, is ``rate_max - ((avg - latency_target) << gain_shift)`` when
``avg`` exceeds the target, and ``rate_max`` otherwise, clamped to ``[rate_min, rate_max]``. Where ``rate_min``
exceeds ``rate_max``, the rate is ``rate_min``. ``rate_min`` is at least 1, so the kernel is never stopped for good.
Each channel's bucket adds ``rate`` every cycle, up to ``bucket_depth`` tokens, and the channel's mask is open while it
holds at least one token. In a cycle with a kernel grant the token is taken before the bucket is held to its depth, so a
rate above 256 keeps a bucket that grants every cycle full. Both buckets are empty after ``mrst_n``.

The average and the rate are registers. The sample of a completion accepted in cycle ``a`` reaches ``avg`` at edge
``a + 4``, the rate at edge ``a + 5`` and the mask at edge ``a + 6``, so a host completion reaches the kernel mask within
7 ``mclk`` cycles of its acceptance.

Regional clock gating
---------------------

Five regions have their own gated clock: channel queue 0, channel queue 1, staging buffer 0, staging buffer 1 and the
kernel engine. A region's clock runs while it has work, while a request for it is arriving, during ``mrst_n``, and for
``CONTROL.hold_cycles`` cycles after its last work. Apart from the timing of ``eng_res_ready``, gating is invisible at
the ports: a request into a sleeping region waits for the region's wake-up (one or two cycles) and is never lost or
reordered. The ingress path raises its wake request two cycles before the enqueue, so a host request into a sleeping
queue loses no cycle.

Configuration registers
-----------------------

A configuration packet is a host request with window ``5'h1F``. Each gets one response: kind 2 with the register's
value for a read, kind 3 for a write. Unlisted registers read as 0 and ignore writes. Fields not listed read as 0.
``DESC_COMMIT`` and ``LAUNCH`` read as 0.
In release 1.0, indices 0x05 and 0x06 are unlisted, and ``KERNEL_ERRORS`` ignores writes.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Fields (reset value)
     - Release
   * - 0x00
     - ``ID``
     - R
     - 64'h4855_4152_415A_0001; 64'h4855_4152_415A_0002 in grade 8000 revision A1 (release 2.1) and
       64'h4855_4152_415A_0003 in revision B0 (release 2.2). Bits 15:0 are the revision.
     - 1.0
   * - 0x01
     - ``CONTROL``
     - RW
     - [7:0] ``hold_cycles`` (16), [15:8] ``starve_limit`` (8, 0 acts as 1)
     - 1.0
   * - 0x02
     - ``THROTTLE``
     - RW
     - [9:0] ``rate_max`` (256), [19:10] ``rate_min`` (16; 0 is stored as 1), [35:20] ``latency_target`` (200;
       222 in grade 8000 revisions A1 and B0), [39:36] ``gain_shift`` (2), [47:40] ``bucket_depth`` (8, 0 acts as 1),
       [51:48] ``avg_shift`` (4, 0 acts as 1)
     - 1.0
   * - 0x03
     - ``THROTTLE_STATUS``
     - R
     - [15:0] average host read latency, [25:16] current token rate
     - 1.0
   * - 0x04
     - ``OUTSTANDING``
     - R
     - [7:0] outstanding-table indices in use on channel 0 (from a host request's enqueue to its completion, stale ones
       included), [15:8] on channel 1
     - 1.0
   * - 0x05
     - ``CH0_STATS``
     - R, a write clears
     - [31:0] grants of channel 0 (0), [63:32] those grants that were row hits (0). See Channel statistics.
     - 1.1
   * - 0x06
     - ``CH1_STATS``
     - R, a write clears
     - The same for channel 1
     - 1.1
   * - 0x10 to 0x13
     - ``DESC_WORD0`` to ``DESC_WORD3``
     - RW
     - Words 0 to 3 (bits 63:0 to 255:192) of the descriptor assembly register (0)
     - 1.0
   * - 0x14
     - ``DESC_COMMIT``
     - W
     - [5:0] descriptor index. Writes the assembly register into the descriptor table.
     - 1.0
   * - 0x15
     - ``LAUNCH``
     - W
     - [1:0] generator, [13:8] descriptor index. Starts the generator on the descriptor. A launch of a busy generator,
       or of a descriptor that another busy generator runs, is dropped and counted in ``KERNEL_ERRORS``.
     - 1.0
   * - 0x16
     - ``KERNEL_ERRORS``
     - R, a write clears (R in 1.0)
     - [15:0] dropped launches, [31:16] dropped engine results (each count stops at 16'hFFFF). A write, whatever its
       data, clears both counts.
     - 1.0, write-to-clear 1.1
   * - 0x18 to 0x1B
     - ``GEN_STATUS0`` to ``GEN_STATUS3``
     - R
     - [0] busy, [1] filter, [7:2] descriptor id, [23:8] reads issued, [39:24] reads completed, [55:40] results staged
       (a result counts once it is written into its staging buffer, which can be long after its transfer while its
       channel's kernel queue is full)
     - 1.0
   * - 0x1C to 0x1F
     - ``GEN_WRITES0`` to ``GEN_WRITES3``
     - R
     - [15:0] kernel writes completed
     - 1.0

Configuration packets are taken from the ingress head one at a time and in the order of the request port, each only
while the response of the one before it has left the configuration unit.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - type: 1 scan, 2 filter (0 and 3: the launch does nothing and the generator stays idle)
   * - 54:8
     - source base line address
   * - 70:55
     - count of lines to read (0 reads none)
   * - 86:71
     - stride in lines
   * - 133:87
     - result base line address (filter)
   * - 149:134
     - result count: the number of results that the engine returns for a filter descriptor

Other bits are ignored.

A running generator issues reads of lines ``base + i * stride`` for ``i`` from 0 to ``count - 1``, in order, each into the
kernel queue of its line's channel. A generator is busy from its launch until every read has completed, and for a
filter also until ``result count`` results have been staged and their writes completed. Its reads carry the descriptor id in their completion tag. The four generators
share the kernel queues round robin. The counts in ``GEN_STATUS`` and ``GEN_WRITES`` restart at a launch that starts
the generator and keep their last values after it has finished. A launch of a type 0 or 3 descriptor leaves them as they
were. A result of a filter descriptor is written back as described under the engine
result port.

Channel statistics (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 gives firmware no view of how well a channel schedules, so ``CONTROL.starve_limit`` and the throttle are
set without the row-hit rate that they depend on. Release 1.1 counts the grants of each channel and those of them that
were row hits, in ``CH0_STATS`` and ``CH1_STATS``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - grants
     - Grants of the channel, host and kernel entries alike
   * - 63:32
     - hits
     - Those grants that were row hits

Every grant becomes exactly one command on ``chN_cmd`` unless ``mrst_n`` intervenes, and a grant is counted as a hit
exactly when its command carries ``hit`` = 1. Both counts wrap modulo 2\ :sup:`32` and never saturate.
Firmware should take the difference of two reads modulo 2\ :sup:`32`, which needs no clear. The reads must come less
than 2\ :sup:`32` ``mclk`` cycles apart, about 4.77 s at one grant per cycle (a channel's maximum).

A read returns both counts of its register from one cycle, the cycle in which the packet is taken from the ingress
head. They never mix two cycles, so the hits always belong to the grants counted beside them. A sleeping queue's
counts hold still, and a read does not wake it.

A write of ``CH0_STATS`` or ``CH1_STATS``, whatever its data, clears both counts of that register. The write waits at
the ingress head until the channel queue's clock runs, and it wakes a sleeping queue itself, so a clear is never lost.
A write of ``KERNEL_ERRORS`` waits for the kernel engine's clock and wakes it in the same way. In both cases the
requests behind the write wait with it, and the wait is the wake-up of a gated region (see Regional clock gating).

The clear takes effect at the end of the cycle in which the packet is taken. A grant decided in cycle ``g`` is
counted at edge ``g + 2``. With the packet taken in cycle ``c``:

.. list-table::
   :header-rows: 1

   * - Packet in cycle ``c``
     - Grants decided up to cycle ``c - 2``
     - A grant decided in cycle ``c - 1``
     - Grants from cycle ``c`` on
   * - Read of ``CHn_STATS``
     - In the value returned
     - Not in it, in the next read
     - Not in it
   * - Clear of ``CHn_STATS``
     - Cleared
     - Counted after the clear, so the counts become 1 and its hit bit
     - Counted after the clear

For ``KERNEL_ERRORS`` the error counts are 0 after the edge that ends cycle ``c``, and an error in cycle ``c`` is not
counted.

The kind 3 response of a clear is written at the edge at which the clear takes effect, so it leaves after the clear.
Since packets are taken in the order of the request port, a read that follows the clear on the request port returns
only grants counted from the clear on, whether or not it was sent before the clear's response arrived. An ``hrst_n``
reset is the one exception, as the table of resets below shows.

The ingress head and the grant are not seen at the ports, and a command leaves ``chN_cmd`` some cycles after its grant.
At most six commands of a channel are between their grant and the port at any time. A testbench at the ports
therefore checks a read that follows a clear against two windows. Let ``L`` be the commands seen on ``chN_cmd`` from
the clear's response to the read's request, and ``H`` those seen from the clear's request to the read's response.
The grant count lies between ``L - 6`` and ``H + 6``, and the hit count between the same bounds taken over the hit
bits of those commands. When the channel stays idle (no entry queued, every command transferred) from
the clear's request to its response and again from the read's request to its response, each count equals exactly
the commands or hit bits seen between the two.

What the resets do:

.. list-table::
   :header-rows: 1

   * - Reset
     - Counts
     - A clear waiting at the ingress head
     - A clear already taken
   * - ``mrst_n``
     - All cleared, error counts too
     - Lost with its packet, no response
     - Counts cleared anyway
   * - ``hrst_n`` alone
     - Unchanged, like every other ``mclk`` register of the configuration
     - Discarded with the ingress FIFO. It never takes effect and gets no response.
     - Has taken effect. Its response may be discarded with the other responses in progress.

A clear takes effect once or not at all. A clear whose response an ``hrst_n`` reset discarded may or may not have
taken effect, and sending it again is harmless.
