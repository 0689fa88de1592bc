Protocol models
===============

The order of requests, the hit bits and the reset rules of the scheduler are checked before the queue RTL is final,
with two Murphi models and the rumur model checker. The message-level model follows requests, commands, completions and
responses through one channel, in any interleaving. The open-row pipeline model follows the open rows of one channel
cycle by cycle. Each model also has broken variants, each one breaking a single rule of the design, and every variant
must give a counterexample. A Python reference model then checks the testbench's traces at the ports against the same
rules.

``make model`` generates the C verifier of each model into ``build/model``, compiles it (``-O2 -mcx16``, 8 threads)
and runs it with a limit of five minutes. It fails when rumur is missing, when a verifier finds an error, and when a
run times out. ``make model-selftest`` builds every broken variant on one thread, so that rumur prints the shortest
counterexample, and fails unless each variant is rejected with its own property. It then runs the reference model's
self-test.

Message-level model
-------------------

``model/message_level.m`` holds one channel with one bank, so each of its two addresses is its own row. The host sends
reads and writes with reused tags, and the engine sends kernel requests. The ingress head takes an outstanding-table
index and enters the host queue in one step, and waits while no index is free. Host and kernel entries are kept in one
list in arrival order. A grant takes the oldest eligible row hit, or else the oldest eligible entry, into the two-entry
output buffer. A kernel grant spends a token, and the mask is registered from the bucket's next value. The channel
controller takes one command at a time and returns its completion, which goes through the response register and the
egress FIFO to the host.

The queue region sleeps when it has no work and no incoming request, and wakes when either appears. Every transfer into
the region waits for its clock. An ``hclk`` reset takes three steps: the host side resets (the host forgets its
requests), ``h_rst_m`` reaches the ``mclk`` side (both FIFOs are emptied, queued host entries are flushed and their
indices freed, every allocated index and a response waiting for egress are marked stale), and the reset is released.
A stale completion is dropped. An ``mclk`` reset is one step, which also resets the controller and the engine.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Addresses
     - 2, in one bank
   * - Host
     - 2 tags, at most 3 requests in a run
   * - Engine
     - at most 2 kernel requests
   * - Host queue, kernel queue
     - 2 entries each
   * - Outstanding-table indices
     - 2
   * - Ingress FIFO, response register, egress FIFO
     - 1 entry each
   * - Output buffer
     - 2 entries
   * - Channel controller
     - 1 command
   * - Token bucket
     - 1 token, refilled at any time
   * - Resets
     - up to 2 ``hclk`` resets and 1 ``mclk`` reset in a run

Ghost state follows each request: its arrival order within its source, and whether the host still waits for it. The
model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - Each allocated outstanding-table index is held by exactly one command (queue, output buffer or controller),
       and a free one by none
     - invariant
   * - Each tag the host waits on has exactly one request in flight, and no tag it does not wait on has any
     - invariant
   * - Each outstanding kernel request is held exactly once
     - invariant
   * - A command reaches the controller after every older command of its source and address
     - assertion
   * - A response names a tag the host waits on, has the request's type and is not from before an ``hclk`` reset
     - assertion
   * - A kernel grant finds a token
     - assertion
   * - A completion finds its index allocated or its kernel request outstanding
     - assertion
   * - No state is stuck, and from every state the block can drain with every request answered
     - deadlock detection and liveness

A rule ends the traffic and resets of a run at any point. So the liveness check also sees every state without a later
request or reset that would free it.

The model leaves out the second channel, configuration packets, the staging buffers and the result stream (a kernel
request has no type), latency, the running average and the rate (a token can arrive at any time), the starvation
guard, out-of-order completions, the two-cycle wake lead and the hold counter, the exact cycle timing of the resets,
and an ``mclk`` reset during an ``hclk`` reset.

Open-row pipeline model
-----------------------

``model/open_row_pipeline.m`` has one rule per ``mclk`` cycle. The rule picks the cycle's inputs: a host enqueue
(bank, row) or none, a kernel enqueue or none, and the grant (none because the output buffer is full, or one with the
token mask closed, or open). Each entry holds its bank, its row and its copy of its bank's open row, and hit means
that the copy equals the row. The relations older-than, same bank and same row are held in matrices, as in the design.
A request is looked up in cycle k and becomes live in cycle k+2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - k
     - Lookup: the copy of a live entry of the bank, else the emptied-bank buffer, else the pending table write, else
       the table (closed while its known bit is 0). The host lookup wins the table port. The kernel lookup shares the
       host's word for the same bank and takes a closed bank otherwise. At the end of k the request goes in flight,
       and a grant of cycle k to its bank replaces the row it found.
   * - k+1
     - The table word arrives. At the end of k+1 the entry is written, a grant of cycle k+1 to its bank again replaces
       its row, and it is related to every live entry and to the other write of the same edge (the host entry is the
       older one).
   * - k+2
     - The entry is live and can be granted.

A grant writes its row into every live entry that the same-bank relation names. When no other live entry shares its
bank, the bank goes into the emptied-bank buffer, or updates its row there. A full buffer moves its oldest bank into
the pending table write, which is written in the first cycle without a lookup. A pending write that is still waiting
when the next eviction comes is dropped, and its bank's known bit is cleared.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Banks, rows
     - 3 banks, 2 rows
   * - Host queue, kernel queue
     - 1 entry, 2 entries (an entry in flight counts)
   * - Emptied-bank buffer
     - 1 bank
   * - Table
     - 3 words with known bits, one pending write

The model checks that no live entry claims a hit on a row other than its bank's true open row (the row of the last
grant to that bank), that a grant never passes an older entry of its own queue with the same bank and row, and that
from every state the queues can drain.

Two banks are too few. After the first eviction one bank always sits in the one-entry buffer, so two lookups never
need the table in one cycle, and the port conflict cannot happen. The host queue has one entry to stay within five
minutes. The port priority makes the kernel the side that loses, so the kernel queue keeps two entries, and order
between two host entries is checked only by the message-level model. The model leaves out resets, the starvation
guard, the payload and command formation, the token bucket and the output buffer (both are free inputs), and the
eight entries of the real buffer.

Runs
----

Both models were run on 2026-12-22 at 22:53 UTC with ``make -f model/model.mk model`` on 8 threads. Most of each time
is the liveness pass, which follows the exploration (12 s and 6 s).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message level
     - 2,898,068
     - 14,153,172
     - 50 s
     - no error
   * - Open-row pipeline
     - 368,323
     - 3,092,439
     - 48 s
     - no error

``make -f model/model.mk model-selftest`` gave these counterexamples in the same session. The steps are counted after
the reset state.

.. list-table::
   :header-rows: 1

   * - Model, ``BROKEN``
     - Rule broken
     - Property that fails
     - Steps
     - Case
   * - Message level, 1
     - the ready into the queue region ignores ``region_open``
     - index held by exactly one command
     - 3
     - ``case_frozen_ready``
   * - Message level, 2
     - a command in the output buffer is not pending work
     - index held by exactly one command
     - 5
     - ``case_sleep_with_command``
   * - Message level, 3
     - a response waiting for egress survives ``h_rst_m``
     - response from before the ``hclk`` reset
     - 10
     - ``case_held_response``
   * - Message level, 4
     - the mask is registered from the bucket, not its next value
     - kernel grant without a token
     - 8
     - ``case_late_mask``
   * - Message level, 5
     - a one-bit epoch that toggles at each ``hclk`` reset
     - response from before the ``hclk`` reset
     - 13
     - ``case_epoch_alias``
   * - Open-row pipeline, 1
     - a lookup does not take the grant of its own cycle
     - no false hit
     - 5
     - ``case_lookup_grant``
   * - Open-row pipeline, 2
     - the host and kernel writes of one edge are not related
     - no false hit
     - 4
     - ``case_pair_unrelated``
   * - Open-row pipeline, 3
     - the pending table write is not forwarded to a lookup
     - no false hit
     - 8
     - ``case_write_forward``
   * - Open-row pipeline, 4
     - no same-row rule in eligibility
     - same-source same-row order
     - 9
     - ``case_port_loss_order``

What the models found
---------------------

A one-bit epoch that toggles when ``h_rst_m`` rises aliases after two ``hclk`` resets. A host read is at the
controller, two resets pass before its completion, and the epoch is back at the value stored with its index. The
completion is then answered as a new one, and if the host has reused the tag, the old response answers the new
request. The design in the model sets a stale bit on every allocated index when ``h_rst_m`` rises, so no count of
resets brings an old index back.

A response already read from the table and waiting for the egress FIFO when ``h_rst_m`` rises must be discarded. The
stale marking of the indices alone misses it.

The kernel lookup that loses the table port takes a closed bank. A kernel request to the same bank and row in the next
cycle reads the table and gets the true row, so two entries of one source, bank and row disagree on their hit bits, and
the younger one wins arbitration. Only the same-row rule keeps their order. In the model every other way of finding an
open row agrees within a bank, so this is the case that makes the rule necessary.

Each of the four fixes of the design review for the same-cycle reorder (Design review, finding 2) is needed on its
own. Taking any one of them away gives a false hit or a reorder, and the cases below are those sequences.

Rules the specification must state
----------------------------------

Message level:

- A host request takes its outstanding-table index and enters the host queue in the same transfer, and it waits at the
  ingress head while no index is free.
- When ``h_rst_m`` rises, every allocated index is marked stale, including indices of requests that the ingress read
  after ``hrst_n`` fell. A stale index's completion frees it and gives no response. The mark is a bit per index, not
  an epoch compared later.
- When ``h_rst_m`` rises, a response that waits for the egress FIFO is discarded.
- The ``mclk`` side of the ingress may still read, and the ``mclk`` side of the egress may still write, until
  ``h_rst_m`` rises. Both FIFOs are emptied then, and the ``hclk`` sides stay in reset until it has.
- An ``mclk`` reset alone answers no request.
- Every ready into a gated region is ANDed with ``region_open``, and a command held in the output buffer counts as the
  region's pending work.
- The token mask is registered from the bucket's next value, with the cycle's kernel grant spent.

Open-row pipeline:

- A lookup takes its bank's open row from a live entry first, then the emptied-bank buffer, then the pending table
  write, and reads the table only when none of them has the bank. A word whose known bit is 0 reads as closed.
- The host lookup wins the table port. A kernel lookup that also needs the table takes the host's word for the same
  bank and a closed bank otherwise.
- A request in flight takes every grant to its bank from its lookup cycle up to the edge that makes it live.
- A new entry is related to every live entry and to the other write of the same edge, and the host write is the older
  one.
- A grant writes its row into every live entry of its bank, through the same-bank relation.
- A grant that leaves no other live entry in its bank puts the bank into the emptied-bank buffer, or updates its row
  there. A bank stays in the buffer while it has live entries again.
- A full buffer evicts its oldest bank into a single pending table write. The write goes to the table in a cycle
  without a lookup. If the next eviction comes first, the pending write is dropped and its known bit cleared.
- An enqueue is taken only while the live entries and the entries in flight of its queue leave a free entry.

Counterexample cases
--------------------

The message-level cases are sequences of transfers. The open-row cases are given in cycles of the model, with a
lookup in cycle k and the entry live in cycle k+2. The testbench builds the same sequences from the RTL's own cycle
relations and checks them with the reference model below. In the open-row cases B0 to B2 are banks and R0 and R1
rows, and H and K name host and kernel requests.

``case_frozen_ready``
   Let channel queue 0 fall asleep (no traffic for longer than ``hold_cycles``). Send a host read to channel 0, and in
   another run a kernel read, in the first cycle the port allows. Each must get its command, its completion and, for
   the host read, one response.

``case_sleep_with_command``
   Send one host read to channel 0 with ``ch0_cmd_ready`` held low, so that the queue empties while the command waits
   in the output buffer. Hold ready low for longer than ``hold_cycles``, then raise it. Exactly one command must leave,
   and exactly one response must follow its completion.

``case_held_response``
   Hold ``host_rsp_ready`` low until the egress FIFO is full, then let one more host read complete, so that its
   response waits in the throttle. Pulse ``hrst_n``, then reuse the tag for a read to another line. No response from
   before the reset may appear, and the new read is answered once, after its own completion.

``case_late_mask``
   Set ``bucket_depth`` to 1 and a low ``rate_max``, and queue two kernel reads to one channel. Kernel commands must
   never exceed the tokens, which the reference model checks.

``case_epoch_alias``
   Send a host read to channel 0 and hold ``ch0_cpl_valid`` low once its command has left. Pulse ``hrst_n`` twice,
   each pulse at least the minimum length. Reuse the tag for a read to another line, then release the old completion.
   No response may appear until the new read's own completion.

``case_lookup_grant``
   .. list-table::
      :header-rows: 1

      * - Cycle
        - Inputs
        - Effect in the design
      * - 1
        - H1 (B1, R1)
        - lookup finds nothing, table word unknown, so closed
      * - 2
        - K1 (B1, R0)
        - H1 is only in flight, so K1 is closed too
      * - 3
        - grant, mask closed
        - H1 granted, B1 open at R1, B1 into the buffer, K1 written with R1 (a miss)
      * - 4
        - H2 (B1, R1), grant, mask open
        - H2 copies R1 from K1, K1 is granted in the same cycle, B1 open at R0, H2 in flight takes R0
      * - 5
        -
        - H2 live as a miss. Without the forwarding it claims a hit on R1 while B1 is at R0.

``case_pair_unrelated``
   .. list-table::
      :header-rows: 1

      * - Cycle
        - Inputs
        - Effect in the design
      * - 1
        - K1 (B1, R1)
        - closed
      * - 2
        - H (B1, R0) and K2 (B1, R1) together
        - both closed, since K1 is only in flight
      * - 3
        - grant, mask open
        - K1 granted, B1 at R1, H and K2 written with R1 (H a miss, K2 a hit) and related to each other
      * - 4
        - grant, mask closed
        - H granted, B1 at R0, K2 takes R0 through the same-bank relation. Without the relation K2 keeps a false hit
          on R1.

``case_write_forward``
   .. list-table::
      :header-rows: 1

      * - Cycle
        - Inputs
        - Effect in the design
      * - 1
        - H1 (B1, R1)
        - closed
      * - 2
        - K1 (B0, R1)
        - closed, H1 live next
      * - 3
        - K2 (B1, R0), grant, mask closed
        - H1 granted, B1 at R1, B1 into the buffer, K2 takes R1 by forwarding
      * - 4
        - H2 (B0, R1), grant, mask open
        - K1 granted, B0 at R1, B0 into the buffer evicts B1, pending write (B1, R1)
      * - 5
        - grant, mask open
        - no lookup, so (B1, R1) is written and known. K2 granted, B1 at R0, B1 into the buffer evicts B0, pending
          write (B0, R1)
      * - 6
        - grant, mask closed
        - (B0, R1) written. H2 granted, B0 into the buffer evicts B1, pending write (B1, R0)
      * - 7
        - H3 (B1, R1)
        - the lookup takes the port, so (B1, R0) still waits, and the lookup must take R0 from it. Without the
          forwarding it reads R1 from the table.
      * - 8
        -
        - H3 live as a miss. Without the forwarding it claims a hit on R1 while B1 is at R0.

``case_port_loss_order``
   .. list-table::
      :header-rows: 1

      * - Cycle
        - Inputs
        - Effect in the design
      * - 1
        - H1 (B1, R1)
        - closed
      * - 2
        - K1 (B0, R1)
        - closed
      * - 3
        - grant, mask closed
        - H1 granted, B1 at R1, B1 into the buffer
      * - 4
        - grant, mask open
        - K1 granted, B0 at R1, B0 into the buffer evicts B1, pending write (B1, R1)
      * - 5
        -
        - no lookup, so (B1, R1) is written and known
      * - 6
        - H2 (B2, R1) and K2 (B1, R1) together
        - both need the table, the host wins the port, K2 takes a closed bank
      * - 7
        - K3 (B1, R1)
        - K2 is only in flight, so K3 reads the table and gets R1
      * - 8
        -
        - K3 live with a hit, K2 live with a miss
      * - 9
        - grant, mask open
        - K3 is not eligible while the older K2 has its bank and row, so K2 goes first. Without the rule K3 does.

   The RTL does not read a word whose known bit is 0, so in the testbench B2 must be known as well for H2 to take the
   port.

Reference model
---------------

``model/huaraz_sch_model.py`` reads a trace of port transfers and says, for each command on a channel, whether it is
allowed. It also predicts the host responses: each accepted host request is answered exactly once with its tag and
kind, and no request is answered across an ``hclk`` reset. It needs only the Python standard library.

.. code-block:: sh

   python3 model/huaraz_sch_model.py trace.txt            # errors and a summary, exit 1 on any error
   python3 model/huaraz_sch_model.py --verbose trace.txt  # a verdict for every command
   python3 model/huaraz_sch_model.py --predict trace.txt  # the predicted responses
   python3 model/huaraz_sch_model.py --selftest

A trace has one event per line: the ``mclk`` cycle, the event and its fields as ``key=value`` (decimal or ``0x``).
Text after ``#`` is ignored. A line that cannot be read stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Event
     - Fields
     - Written when
   * - ``req``
     - ``tag``, ``write``, ``line``, ``data`` (configuration writes)
     - a host request header is accepted
   * - ``rsp``
     - ``kind``, ``tag``
     - a host response is accepted
   * - ``launch``
     - ``id``, ``type`` (``scan`` or ``filter``), ``base``, ``count``, ``stride``, ``result_base``, ``result_count``
     - a descriptor is launched
   * - ``result``
     - ``id``
     - an engine result is accepted
   * - ``cmd``
     - ``ch``, ``write``, ``kernel``, ``hit``, ``bank``, ``row``, ``column``, ``cpl_tag``, ``sequence``
     - a command is accepted
   * - ``cpl``
     - ``ch``, ``tag``
     - a completion is accepted
   * - ``hrst``, ``mrst``
     -
     - the reset is asserted at the port
   * - ``idle``
     -
     - the block has drained, so every request must have been answered

A command is allowed when its sequence number follows the last one, its hit bit names the row of the last command to
its bank, and it answers a waiting request. A host command is matched to the oldest waiting request with its line and
type, and no older waiting host request may have its bank and row. A kernel read must be one that a running descriptor
issues, a kernel write must carry a staged result, and within one descriptor's reads or writes the same-row order
holds. Kernel commands must fit the token bucket: in any window of n cycles a channel sends at most
``bucket_depth + credits + rate_max * n / 256`` kernel commands, where ``credits`` (6) counts the grants that can be on
their way to the port. A ``THROTTLE`` write counts with the larger of its old and new values until its acknowledge.

The self-test runs one good trace, with host reads and writes, a scan, a filter result, a ``THROTTLE`` write and a tag
reused across an ``hclk`` reset, and six wrong traces made from it: host commands to one row swapped, a kernel write
before its result, an old response answering a reused tag, a response given twice, a false hit, and an overdrawn
bucket. The good trace must pass and each wrong one must give its own error.

The reference model is weaker than the RTL in several places. The token check is an upper bound from ``rate_max``, so
an overdraw smaller than the credits goes unseen. Two waiting host requests with the same line and type cannot be told
apart. Order between kernel reads and writes, or between descriptors, is not checked, because their enqueue order is
not visible at the ports. Descriptors are given as ``launch`` events rather than decoded from configuration packets,
and configuration registers other than ``THROTTLE`` are ignored. Data, latency values and the address window bits are
not checked.
