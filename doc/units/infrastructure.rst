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
pairs two samples into one word ``{q1, i1, q0, i0}`` and registers it for the input FIFO's write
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
  the pilot buffer,
* neither FIFO has a flush in progress.

The symbol writer watches for the edge that ends slot phase 2. In the next cycle it registers
the new ``pp_i``, ``pp_q``, ``pp_sof`` and ``pp_pilot`` as ``{pilot, sof, q, i}`` when
``pp_valid`` is 1, and the word is written into the output FIFO's port A in the cycle after.

On DCLK the output stage reads port B, registers the read data at the macro's pins and moves it
through a skid register into the ``sym_*`` output registers. Pilot symbols are dropped there when
``OUTPUT_CONFIG[0]`` is set. ``sym_ready`` reaches only the output stage's valid registers and
the load enables of the port and skid registers, never the FIFO read logic. A read is issued
only while the pin register, the skid register and the read in flight hold at most one symbol,
so the stage sustains two symbols in three DCLK cycles (83 Msym/s at 125 MHz), well above the
core's 45 Msym/s, and a symbol can still be transferred in any DCLK cycle.

Crossings
---------

Every crossing goes through a ``sync_bit`` or ``reset_sync`` instance, so the first stage of each
synchronizer is a known register for the timing exceptions.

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
     - levels from PCLK, one ``sync_bit`` on each destination clock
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

A flush controller in PCLK serves each FIFO. It raises a request level when a soft reset of
either side's domain is set, or when an overflow event arrives, provided that both acknowledges
are low. Each side sees the request through a ``sync_bit`` on its root-gated clock, blocks its
transfers, clears its pointers and raises its acknowledge. The request falls once both
acknowledges are high and no soft reset of the two domains is set, and each side unblocks when it
sees the request fall. A side whose clock is stopped acknowledges only after its restart, and
``CLOCK_STATUS[10:9]`` stays 1 until then.

The CCLK side of the input FIFO clears only between slots, together with the feeder's queue,
and sets ``restart_search`` for the first slot after the flush. The CCLK side of the output FIFO
sets a discard flag that drops ``pp`` symbols until the next ``pp_sof``. On DCLK the pin-side
read register and the skid register are emptied, but a symbol already offered on ``sym_*`` stays
until it is accepted.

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

Restart latency
---------------

The table counts the CCLK cycles from the ``pclk`` edge that writes the restart to the first
``sym_valid``, with samples waiting, DCLK running and ``sym_ready`` at 1. The core may have
stopped anywhere in a slot.

.. list-table::
   :header-rows: 1

   * - step
     - CCLK cycles
   * - stop synchronizer (two stages, up to one cycle of phase)
     - 3
   * - rest of the slot, new ``pp`` symbol
     - 3
   * - symbol register, FIFO write and Gray pointer
     - 2
   * - pointer synchronizer on DCLK (two stages and phase, 8 ns each)
     - 3.2
   * - read, pin register, output register (three DCLK cycles)
     - 3.2
   * - total
     - about 15

This leaves about half of the specification's limit of 32 cycles as margin. The unit test
measures the count over eight restarts per run, at the nominal clocks, and saw 9 to 16 cycles
over 20 seeds.
