Colmar-ATTN integration notes
=============================

The block is delivered as the hardened top ``colmar_attn``, which holds
eight placed copies of the hardened tile ``attn_tile``. The chip sees only
the top. These notes give what the chip needs beyond the port list of the
Colmar-ATTN interface document.

Views
-----

The hand-off views of each level lie under ``build/``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - layout
     - ``build/attn_tile/attn_tile.gds``
     - ``build/colmar_attn/colmar_attn.gds``
   * - abstract
     - ``build/attn_tile/views/attn_tile.lef``
     - ``build/colmar_attn/views/colmar_attn.lef``
   * - timing, one file a corner (SS, TT, FF)
     - ``build/attn_tile/views/attn_tile_CORNER.lib``
     - ``build/colmar_attn/views/colmar_attn_CORNER.lib``
   * - scan netlist
     - ``build/attn_tile/views/attn_tile.v``
     - ``build/colmar_attn/views/colmar_attn.v``
   * - parasitics, extracted after the ECO
     - ``build/attn_tile/views/attn_tile.spef``
     - ``build/colmar_attn/views/colmar_attn.spef``
   * - constraints, copied beside the views
     - ``attn_tile.func.sdc``, ``attn_tile.shift.sdc``
     - ``colmar_attn.func.sdc``, ``colmar_attn.shift.sdc``

``make views`` writes the views of both levels. The constraints source the
sign-off helper for their port reference, so a chip flow must provide it or
replace those lines with its own reference clock latency.

Each timing view is written in a session with its corner alone, from the
constraints without the ports' driving cells, so that the view's arcs hold
the block's own delays.

Placement and pins
------------------

* The die is 469.64 x 313.20 um (1.5:1), long axis east-west.
* The streams and ``clk`` enter on the west edge: KV fill beside the north
  tile row, query, clock and reset beside the spine, output and writeback
  beside the south row. The register port, ``scan_en``, ``scan_mode`` and the
  top's own scan ports are on the south edge inside the 40 um interface
  column. The scan ports of tile h's chains are on the die edge over tile h.
* Signals use M1 to M7. M8 and M9 carry the supplies over the whole die, and
  the supply pins are the M9 straps, a VSS and VDD pair every 6 um. The chip
  should feed each rail from its own bumps on a 50 um checkerboard with
  16 um pads, the first VDD bump at (25, 25) um, as the IR analysis
  assumes.

Clocks and resets
-----------------

* ``clk`` runs at 1.35 GHz and ``cfg_clk`` at 100 MHz. They are
  asynchronous, and the block crosses between them itself.
* The insertion delay to every flop and SRAM is at most 650 ps and the skew
  at most 120 ps, so that the chip can balance the block against its
  neighbours.
* Port budgets count from the mean clock arrival at the block's registers
  (Colmar-ATTN constraints, Top port budgets).
* ``rst_n`` must be held low for at least 64 ``clk`` cycles and 4 ``cfg_clk``
  cycles, and ``cfg_rst_n`` for at least 8 cycles of each clock. Both clocks
  must run during a reset, because the resets are synchronized in both their
  assertion and their release.

Scan
----

* 100 chains: chain 0 is the top's ``cfg_clk`` chain, chains 1 to 19 the
  top's ``clk`` chains, and chains 20 + 10h to 29 + 10h run through tile h.
  No chain holds more than 1,000 flops.
* Shift at 100 MHz with ``scan_en`` and ``scan_mode`` both 1. ``scan_mode``
  bypasses the reset synchronizers.
* Every scan flop is an ``SDFH`` with only an inverting output, so each chain
  inverts once a flop. A pattern comes out inverted when its chain has an odd
  length. The chain lengths are in the stitcher's report of each level
  (``build/LEVEL/reports/scan_chains.rpt``).

Status
------

The block is not signed off. The README's status section and
``signoff/pending`` list what is open.
