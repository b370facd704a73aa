Infrastructure
==============

The infrastructure is everything around the five core units: sample capture, the two FIFOs, the
sample feeder and core sequencer, the output stage, the APB register file, the configuration and
status crossings, and the clock and reset control. It sits in four clock domains and
synthesizes to about 4,100 cells, 1,100 of them registers, with the two FIFO macros.

Data path
---------

SCLK registers ``smp_valid``, ``smp_i`` and ``smp_q`` at the pins on the ungated clock. On the
root-gated clock the next stage negates Q when ``INPUT_CONFIG[0]`` is set in the SCLK shadow,
saturating -128 to +127, pairs two samples into one word ``{q1, i1, q0, i0}`` and registers it for the input FIFO's write
port. The word is written one cycle later. A full FIFO at a word starts an overflow (see below).

On CCLK the sample feeder reads words from the input FIFO's port B. The read data is registered
at the macro's pins in the cycle after the read, and the feeder stores it in a ring of four
words (eight samples). The heads ``head_i0`` to ``head_q2`` are registers, loaded at the edge
that ends slot phase 2 and at every edge between slots, either from the ring or straight from
a word that lands at that edge. The feeder reads ahead only while the ring has room for the
reads in flight, and pops ``consume`` samples at the edge that ends slot phase 2. It takes
``consume`` in phase 1, so the pop starts at a local register.

The core sequencer opens the core clock gate (``u_core_gate``, below the CCLK root gate) for
whole slots. A slot starts in a phase-0 cycle only when all of these hold:

* the feeder holds at least 3 samples,
* the output FIFO has at least 16 free words, which covers every symbol still in flight behind
  the pilot buffer, or its write side has already cleared for a flush (see below),
* no flush of either FIFO has blocked that FIFO's CCLK side, apart from that cleared output
  write side.

The symbol writer watches for the edge that ends slot phase 2. In the next cycle it registers
the new ``pp_i``, ``pp_q``, ``pp_sof`` and ``pp_pilot`` as ``{pilot, sof, q, i}`` when
``pp_valid`` is 1 and no discard is set, and the word is written into the output FIFO's port A
in the cycle after.

On DCLK the output stage reads port B, registers the read data at the macro's pins and moves it
through a skid register into the ``sym_*`` output registers. Pilot symbols are dropped there when
``OUTPUT_CONFIG[0]`` is set. ``sym_ready`` reaches only the output stage's valid registers and
the enables of the port and skid clock gates, never the FIFO read logic. A read is issued
only while the pin register, the skid register and the read in flight hold at most one symbol,
so the stage sustains two symbols in three DCLK cycles (83 Msym/s at 125 MHz), well above the
core's 45 Msym/s, and a symbol can still be transferred in any DCLK cycle.

Crossings
---------

Every crossing goes through a ``sync_bit`` or ``reset_sync`` instance, so the first stage of each
synchronizer is a known register for the timing exceptions. The FIFO synchronizers (pointers,
flush requests) run on the ungated clock of their side, so a side that restarts after a stop
sees the current pointer and flush state at its first gated edge.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO pointers
     - Gray-coded 9-bit pointers, registered on their own side, one ``sync_bit`` a bit
   * - configuration (CCLK, SCLK, DCLK sets)
     - hold register in PCLK, toggled request and acknowledge, each through one ``sync_bit``
   * - STATUS, FRAME_COUNT, APPLIED_FRAME, FREQUENCY
     - CCLK snapshot register refreshed by a toggled request from PCLK, copied in PCLK after the
       acknowledge returns
   * - overflow and dropped-sample events
     - level flag in SCLK, held until PCLK's acknowledge returns (four-phase)
   * - soft resets, clock stops, flush requests
     - levels from PCLK, one ``sync_bit`` on each destination's ungated clock
   * - gate state, domain in reset, flush acknowledges
     - levels back to PCLK, one ``sync_bit`` each

The CCLK configuration lands in its shadow only at an edge that ends slot phase 2 or while no
slot runs, so every unit sees one value for a whole slot. The applied copy (the gains and the
averaging count) takes the shadow at the edge that ends a slot in which ``cfg_apply`` is 1.
APPLIED_FRAME records ``frame_count`` at the first such edge after a new set has landed.

Resets
------

Each domain has a ``reset_sync`` on its ungated clock, which gives the chip reset of that domain.
The shadows, the handshakes and the clock-stop synchronizers use it. A soft reset bit passes
through a ``sync_bit`` on the same ungated clock, and the domain reset is the AND of the two
registers, so the soft reset is asserted and released on clock edges, two or three cycles after
the write. In scan mode the domain reset follows ``rst_n``.

Flush
-----

A flush controller in PCLK serves each FIFO. A soft reset of either side's domain or an
overflow event sets its cause, which stays set until a flush takes it. The flush runs in two
steps. First the block request rises, each side sees it through a ``sync_bit`` on its ungated
clock, stops its transfers and acknowledges. Then the clear request rises, and each side clears
its pointers and acknowledges again. Both requests fall once both sides have cleared and no soft
reset of the two domains is set, and each side unblocks when it sees the block request fall and
drops its block acknowledge.

The acknowledges carry a generation. The controller toggles ``generation`` as each flush raises
its block request, and each side synchronizes it beside the requests. A side keeps its block
acknowledge as a level and, in two further registers, the generation of its last block and of its
last clear. The block generation changes only at an edge where the block acknowledge is or
becomes 1, so no reading of the pair in PCLK, mixed or not, counts as a block of the current
flush before the side has made it. The controller counts a block only when the level is 1 and
its generation matches, and a clear only when its generation matches. We need this for
a side whose gate closes again within a few of its cycles after a restart, before its gated
registers have seen the requests fall. Its acknowledges then stay at 1 for the whole stop, and
without the generation they would count as the next flush's block and clear.

A new flush starts once every side has dropped its block acknowledge or is stopped, so an event
that arrives while the previous flush is closing waits for the running sides only. A CCLK soft
reset during a DCLK stop that began right after a restart thus blocks and clears the CCLK side at
once. ``CLOCK_STATUS[10:9]`` still reads 1 until the stopped side has seen the last flush end,
that is until its restart.

Pointers change only through this exchange, never through a soft reset, so neither side ever
reads or writes against a pointer that the other has cleared. A side behind a closed root gate
cannot acknowledge, so the controller takes it as blocked while its ``CLOCK_STOP`` bit is set
and ``CLOCK_STATUS`` shows the gate closed. The clear request then rises and the other side
clears at once, while the stopped side clears only after its restart, and
``CLOCK_STATUS[10:9]`` stays 1 until it has. Because the stop bit is still set when the clear
request rises, the gate reopens only after the block request has passed that side's
synchronizer, which runs on the ungated clock. The side is therefore blocked at its first gated
edge and clears before it transfers anything, even when its source was stopped.

The CCLK side of the input FIFO clears only between slots, together with the feeder's queue,
and sets ``restart_search`` for the first slot after the flush. On DCLK the pin-side read
register and the skid register stop feeding the port as soon as the block is seen and are
emptied by the clear, but a symbol already offered on ``sym_*`` stays until it is accepted.

The symbol writer sets a discard flag whenever either FIFO's flush blocks its CCLK side, and
writes nothing while the output FIFO's write side is blocked. The flag is released by the next
``pp_sof``, so the first word written after a flush is always a frame start. After an input
flush the pipeline may still hold the start of the frame that was cut (the pilot buffer alone
holds up to 1,536 symbols), so there the discard also waits for a ``pp`` symbol without
``pp_valid``. Such a gap always comes, because the frame synchronizer searches again and marks
no symbol valid before the first frame that starts after the new lock.

Once the output FIFO's write side has cleared, the core runs slots again with their symbols
discarded, even while the read side has not yet cleared (DCLK held in soft reset, or its gate
closed). A long DCLK soft reset, or a DCLK or CCLK soft reset during a DCLK stop, therefore does
not overflow the input FIFO, and the output resumes at the first frame start after the flush
ends.

An overflow holds the SCLK write side until its flush request arrives. Words offered in between
are lost, so the search starts with the first word written after the flush.

Clock stop
----------

Each root gate's enable comes from a ``sync_bit`` on the ungated clock, and the closed state
returns to PCLK through another. The DCLK stop is graceful: while the stop request is seen, the
output stage loads no new symbol and issues no FIFO read. An enable register on the ungated DCLK
falls once ``sym_valid`` is 0 and no read is in flight. ``CLOCK_STATUS[8]`` is the stop bit
while the gate is still open. A restart written meanwhile withdraws the stop. Samples that arrive
at the pins while the SCLK gate is closed are detected on the ungated SCLK and set
``STICKY[1]``.

Clock gates
-----------

Synthesis turns the register enables of CCLK and PCLK into clock gates, but it can do so only
where the chip reset is timed to the registers' clock, and it can be timed to one clock only.
The SCLK and DCLK registers that load on an enable therefore sit behind ``clock_gate``
instances in the RTL, below their domain's root gate. Each register is loaded with its new
value on every edge of its gated clock, so it keeps no hold multiplexer. The FIFO gates are in
``dual_clock_fifo`` and so also serve the CCLK sides of both FIFOs.

.. list-table::
   :header-rows: 1

   * - domain
     - gate
     - registers (flops)
     - enable
   * - SCLK
     - ``u_sample_capture.u_first_gate``
     - ``first_sample`` (16)
     - first sample of a pair arrives
   * - SCLK
     - ``u_sample_capture.u_word_gate``
     - ``write_data`` (32)
     - second sample of a pair arrives
   * - SCLK, CCLK
     - ``u_write_binary_gate``, ``u_write_gray_gate``
     - ``write_binary``, ``write_gray`` (9 each)
     - FIFO write or pointer clear
   * - DCLK, CCLK
     - ``u_read_binary_gate``, ``u_read_gray_gate``
     - ``read_binary``, ``read_gray`` (9 each)
     - FIFO read or pointer clear
   * - DCLK, CCLK
     - ``u_read_data_gate``
     - ``read_data`` (22 in DCLK, 32 in CCLK)
     - read in flight
   * - DCLK
     - ``u_output_stage.u_skid_gate``
     - ``skid_data`` (22)
     - skid register fills or refills
   * - DCLK
     - ``u_port_i_gate``, ``u_port_q_gate``, ``u_port_flag_gate``
     - ``sym_i``, ``sym_q`` (10 each), ``sym_sof`` and ``sym_pilot``
     - port accepts and a symbol is offered

Every fine gate takes ``scan_en`` as its test enable, so it is open while the chains shift. The
root gates keep ``scan_mode``. Synchronizers and the registers on the ungated clocks stay off
the fine gates. ``sym_ready`` passes through two or three simple gates to the port and skid gate
enables, and synthesis estimates 3.1 ns of slack there with ideal clocks. Single-bit registers
with an enable (``second``, ``overflow_hold``, ``skid_valid``, ``sym_valid``, ``gate_closed``
and the configuration shadows with their acknowledges) keep their multiplexers.

With these gates, 4 of the 127 SCLK flops and 5 of the 123 DCLK flops keep an enable
multiplexer, down from 70 and 89, and the synthesized block has 356 cells fewer.

Restart latency
---------------

After a CCLK restart the first new symbol passes the stop synchronizer and the root gate, the
feeder, one whole slot, the symbol writer and the output FIFO, the pointer synchronizer on DCLK
and the output stage. When the core was starved at the stop, the feeder must first read up to
two words and load its heads before a slot can start. The specification (section "Restart
latency") bounds each of these steps, including the feeder refill, which an earlier estimate of
about 15 cycles left out (design review F7).

The unit test measures the count over eight restarts per run at the nominal clocks, from the
``pclk`` edge that writes the restart to the first ``sym_valid``, with samples waiting, DCLK
running and ``sym_ready`` at 1, and saw 9 to 16 cycles over 20 seeds.

Unit test
---------

``tests/units/infrastructure/run.sh`` builds the top with stub core units that pass head sample
0 through as the symbol, so every symbol carries its sample index, and runs a main sequence,
eight directed flush cases and a random one. A monitor at the output FIFO's write port checks in every run that the
first word written after each flush is a frame start, and after an input flush one that does not
continue the cut frame's samples. A run with a wrong expected stream must fail. An integrity monitor in every run takes, at the
end of each flush, the write side's last pointer clear as a bound, and fails any FIFO read or
port load of a word or symbol written before it.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - main sequence
     - registers, traffic at five clock ratios with port stalls, clock stops, graceful DCLK stop,
       restart latency, posted writes, each soft reset, overflow and dropped samples
   * - ``stopped_reader``
     - DCLK stopped with at least 10 words queued, then a CCLK soft reset. The first symbol after
       the DCLK restart is a frame start.
   * - ``held_word``
     - DCLK soft resets at random phases, half of them with CCLK stopped while the symbol writer
       holds a word
   * - ``long_output_reset``
     - DCLK soft reset held for 20 us at about 27 Mbaud. The core keeps running, with no
       overflow and no reacquisition.
   * - ``closing_window``
     - CCLK stopped in the cycle that ends an input flush, then an overflow. The overflow's
       flush clears the SCLK side while CCLK is stopped and ends after the CCLK restart.
   * - ``cut_frame``
     - overflows that cut a frame just after its start, at eight positions
   * - ``closed_decoder``
     - DCLK gate closed, with the pin toggling or the source stopped, then a DCLK or CCLK soft
       reset, and DCLK kept stopped for 1,400 samples (700 symbols). ``STICKY[0]`` stays 0, the
       core forms frames and stays locked, the DCLK side clears before its first read, and the
       first symbol after the restart is the first frame start formed after the flush ended.
   * - ``stop_and_reset``
     - SOFT_RESET and CLOCK_STOP set for each domain, pin toggling. The other side of each
       flushed FIFO clears while the domain is stopped, and ``CLOCK_STATUS`` reads 0x201, 0x602
       and 0x404 once SOFT_RESET is cleared.
   * - ``restop``
     - a flush that waits for a stopped domain, then CLOCK_STOP cleared and set again in the next
       access, with no idle cycle, then a soft reset of a running side. Six trials: DCLK stopped
       again with a CCLK soft reset (pin toggling, and source stopped after the second stop) and
       with a DCLK soft reset, CCLK with an SCLK soft reset, SCLK with a CCLK soft reset, and CCLK
       with a DCLK soft reset. Each trial first checks that the last flush ended with the
       stopped side's block acknowledge at 1 behind its closed gate. The running side clears
       within 60 PCLK cycles, and with DCLK or the input flush holding, 1,400 samples pass with
       ``STICKY[0]`` at 0. Release 4.2 reached that state and failed in every trial.
   * - ``restop_random``
     - 120 random events: stops, restarts, back-to-back restart and stop, and soft resets of
       random domains, with samples flowing except while SCLK is stopped. Every flush ends once
       all domains run, and frames are checked after a final DCLK soft reset.
