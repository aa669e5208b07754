Resets
------

JADE has one reset for each clock, ``core_rst_n`` and ``fabric_rst_n``, both
active low. Each is asserted asynchronously and released through
``jade_reset_sync``, two flip-flops in its own clock domain. The logic behind
it therefore leaves reset on the second edge of its clock after the pin rises,
or on the third when the first flip-flop goes metastable. These two
synchronisers hold the only asynchronous resets in the block. Every other
flip-flop has a synchronous reset or none. A clock gate opens while its domain
is in reset, so a flip-flop behind a gate resets one edge after the gate's latch
has opened. ``test_mode`` bypasses both synchronisers.

The domains meet only in the register block, through two request and
acknowledge handshakes. One carries the configuration from the fabric to the
core, and the other carries a report word (event counts since the last word and
the two engine figures) from the core to the fabric. The report handshake runs
all the time, and the configuration handshake whenever the fabric sees the core
out of reset. As soon as one round trip ends, the source loads a fresh word and
raises its request again. The fabric launches no configuration word while it
sees the core in reset, so every word that the core takes after a release was
loaded after the fabric saw that release, with every write and fabric reset
before it. A reset clears the request and the received copy on its own
side, but never the held word, so a destination copies either the old word or
the new one. The destination's acknowledge keeps following the request through
a destination reset. A word that arrives during the reset is acknowledged and
dropped, and a word copied before the reset is not copied again after it. For
these reasons the synchroniser flip-flops, the acknowledge, the held words and
the AHB-Lite data-phase flag have no reset.

Core reset alone
~~~~~~~~~~~~~~~~

The core units clear their state at the first core edge and take no stream
input until ``cfg_valid`` is high again. In the register block:

* The report request falls. The fabric may still copy the word already held,
  and the reset is long enough that the word does not change while it can.
* Event counts not yet sent are cleared. An event that happened at least 31
  core cycles before the reset was asserted has been counted exactly once. A
  later one is counted once or not at all, never twice, and no event appears
  that did not happen.
* The engine figures restart from 0, and ``MATRIX_CYCLES`` and
  ``MAX_TURNAROUND`` follow within a round trip after the release.
* ``cfg_valid`` falls at the first core edge. Configuration words that arrive
  in reset are dropped, and ``cfg_valid`` rises again with the first word sent
  after the fabric has seen the release.
* The fabric side keeps every register and keeps serving the register port.
  ``STATUS.CORE_RESET`` is high while the fabric sees the core in reset, and
  ``STATUS.CONFIG_PENDING`` stays high until the configuration has reached the
  core again.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

* ``ahb_hreadyout`` and ``ahb_hresp`` fall at once, because they are gated
  after their flip-flops by the synchronised reset. ``irq`` and every register
  clear on the first fabric edge, and ``CONFIG`` returns to its defaults.
* A transfer whose data phase is open across the reset is not performed. It
  ends with the two-cycle ERROR response once the domain leaves reset. An IDLE
  or BUSY data phase ends with OKAY instead.
* The configuration request falls. The core keeps the word it holds and keeps
  ``cfg_valid`` high, so it finishes its frames with the old configuration.
  After the release the defaults go out as the next word, and the stream input
  applies them from the next frame.
* The fabric keeps acknowledging report words and drops them. The counters
  start again from 0 at the release. Events that happened before the reset was
  asserted are never counted after it, and events during the reset may or may
  not be.

Both resets
~~~~~~~~~~~

When both resets are asserted, as at power-up, each domain does what it does
alone, and the order in which they are asserted or released is free. Both
clocks must run throughout. Once both domains are out of reset, the default
configuration reaches the core and ``cfg_valid`` rises within one round trip.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum lengths are given in the JADE interface page. We derive them
here with the core period Tc = 0.952 ns and the fabric period Tf = 2.5 ns, and
we count three edges of the receiving clock for every synchroniser. A reset pin
held for L cycles keeps its domain in reset through the second edge after the
pin rises, which comes at least (L + 1) cycles after the assertion, and the
domain first acts on the third edge, at least (L + 2) cycles after it.

For ``core_rst_n`` three cases set the length.

1. The report request falls at the first core edge, within Tc of the
   assertion, and the fabric can still copy the held word up to 3 Tf later.
   The core can load a new word at the earliest on the third core edge after
   the pin rises, so (L + 2) Tc must reach Tc + 3 Tf, which gives L of 6.9.
2. From a random start state the fabric's acknowledge and the core's
   acknowledge synchroniser must have settled before the core's first launch.
   That takes Tc + 3 Tf + 3 Tc, which gives L of 9.9.
3. The fabric must see the reset to send the configuration again. The
   synchronised core reset is low for (L + 1) Tc, which must cover 2 Tf, so L
   must be 4.3.

The clock-gate latches need two cycles. The core reset is therefore at least
10 core cycles (9.5 ns).

For ``fabric_rst_n`` the report handshake sets the length. In the worst case a
word W1 is launched just as the reset is asserted and an event has just gone
into the next count. The fabric acknowledges W1 (3 Tf), the core sees that and
drops its request (3 Tc), the fabric drops its acknowledge (3 Tf), the core sees
that (3 Tc) and launches W2 on its next edge (Tc), and the fabric must drop W2
(3 Tf) while it is still in reset. That is 9 Tf + 7 Tc = 29.2 ns, which
(L + 1) Tf must cover, so L is 10.7. The configuration's own held word only
needs (L + 2) Tf to reach Tf + 3 Tc. The fabric reset is therefore at least 11
fabric cycles (27.5 ns).

The same chain bounds the loss at a core reset. An event is counted once the
fabric has copied the word that carries it, at most 9 Tf + 7 Tc after the
event, which is 31 core cycles.

The register block's unit bench (``tests/regs``) applies each reset alone and
both together at exactly these lengths, at a random phase in each of the twelve
fabric cycles after a transfer starts. With the fabric reset cut to 5 cycles
or the core reset cut to 2, it fails on most seeds. That bench cannot show metastability, so
the third synchroniser edge in each figure is covered by this derivation only.

The same bench races the configuration against a core release. In each run a
``CONFIG`` write ends 20 to 220 ps before ``core_rst_n`` rises (40 times), a
fabric reset falls from 1 ns before the release to the fabric's second edge
after it (72 times), and a core reset is asserted inside a fabric reset (32
times). The core must hold the written value, or the defaults after a fabric
reset, when ``cfg_valid`` rises, and never the value that the write replaced.

Minimum lengths at 1.1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade (level ``jade_1100``) runs ``core_clk`` at Tc = 0.909 ns, and
Tf stays 2.5 ns. The same three cases set the core reset.

1. (L + 2) Tc must reach Tc + 3 Tf, which gives L of 7.3.
2. From a random start the acknowledge path settles Tc + 3 Tf + 3 Tc =
   11.14 ns after the assertion, and (L + 2) x 0.909 ns must reach it, which
   gives L of 10.3. Ten cycles would reach only 10.91 ns.
3. (L + 1) Tc must cover 2 Tf, so L must be 4.5.

The core reset of the grade is therefore at least 11 core cycles (10.0 ns), one
more than at 1.05 GHz. For the fabric reset the report handshake's chain is
9 Tf + 7 Tc = 28.9 ns, which (L + 1) Tf covers with L of 10.5, so the fabric
reset stays at 11 fabric cycles (27.5 ns). The same chain bounds the loss at a
core reset at 32 core cycles, one more than at 1.05 GHz. With one more fabric
cycle for the counter it also bounds the time from an event to its register,
31.4 ns or 34.5 core cycles, so the 35 core cycles of the register map still
hold.

The register block's unit bench runs every test again with ``+grade=jade_1100``:
the core clock at 0.909 ns, the core reset for 11 core cycles and the fabric
reset for 11 fabric cycles. At both grades it also requires that every burst of
events that ended at least the loss bound (31 or 32 core cycles) before a core
reset is counted. The bench's behavioural checks cannot tell 10 cycles from 11,
because the simulation has no metastability. They pass at 0.909 ns with a core
reset as short as 3 cycles and fail at 2 (``+core_reset_cycles=3`` and ``2``,
on seed 1 and on seed 5 from a random start). So the bench also times the
first report launch after every core reset, the power-up included, against
case 2. The launch must come at least 4 Tc + 3 Tf after the reset was
asserted. These are the results of ``bash tests/regs/run.sh``.

.. list-table::
   :header-rows: 1

   * - Runs
     - Core reset
     - First launches checked per run
     - Least margin
   * - ``seed1`` to ``seed4``, ``random_start``
     - 10 cycles of 0.952 ns
     - 313
     - 0.118 ns
   * - ``jade_1100_seed1`` to ``jade_1100_seed4``, ``jade_1100_random_start``
     - 11 cycles of 0.909 ns
     - 313
     - 0.683 ns

With the grade's core reset cut to 10 cycles (``bash tests/regs/run.sh
short_core_reset``) the check fails on 64 and 52 of the 313 launches of its
two runs, with least margins of -0.225 ns and -0.226 ns, and every other check
still passes. In ``jade_1100_short_core_reset_seed1`` the first failure is the
launch after power-up, 11.123 ns after the assertion against 11.136 ns.

Event latency
~~~~~~~~~~~~~

The same bench holds the register map's promise that each event reaches its
counter and its ``IRQ_STATUS`` bit within 35 core cycles. For every event sent
while both domains are out of reset, it takes the time from the start of the
core cycle in which the event input is high to the fabric edge after which
both the counter and the status bit hold it. It samples the registers after
every fabric edge, as a read of their offsets would return them. Events still
in flight at a reset, and those sent until both domains have been out of reset
and quiet for 70 core cycles, are left out, because a reset may drop them. The
burst check above covers those. A further test sends an event in every core
cycle for 4,000 cycles, so that events meet report launches at many phases of
the two clocks. ``+event_latency_limit=N`` replaces the 35 cycles. These are
the results of ``bash tests/regs/run.sh`` (run ``regs-latency``).

.. list-table::
   :header-rows: 1

   * - Runs
     - Core period
     - Events measured per run
     - Worst latency
   * - ``seed1`` to ``seed4``, ``random_start``
     - 0.952 ns
     - 13,186 to 13,232
     - 27.5 core cycles (26.2 ns)
   * - ``jade_1100_seed1`` to ``jade_1100_seed4``, ``jade_1100_random_start``
     - 0.909 ns
     - 13,138 to 13,182
     - 34.0 core cycles (30.9 ns)

The grade's worst case comes within half a cycle of the derived 34.5, so the
margin to 35 is one core cycle. At 0.952 ns the two clocks never line up as
badly as the derivation allows (33.3 cycles), so the bench reaches only 27.5
there. With the limit at 33 (``bash tests/regs/run.sh tight_event_latency``)
both of the grade's runs fail, on 515 and 514 events.

Metastability does not lengthen these figures. A first flip-flop that goes
metastable on the edge that would have caught a change takes the change one
edge later, which is within a setup window of the time at which a change that
just missed that edge arrives. The three edges counted for each synchroniser
already cover that case. The figures are for the register contents: a read
whose address phase ends on the edge that updates a counter still returns the
old value, and the next read returns the new one. The bench does not time
``MATRIX_CYCLES`` and ``MAX_TURNAROUND``, or their return to 0 after a core
reset.
