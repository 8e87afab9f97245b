Own checks on the routed tile and the top after its tree
========================================================

The project's own checks ran on the routed tile (R6) and on the top's tree
database (TC1), because the top has no routed database yet. Each check was
also run once on its bad case and failed, as it must. The figures for the
top are estimates until the top is routed: its parasitics come from
placement, and its SRAMs are typical-only views with the specification's
power estimates.

=============================  ===============================================  ===========
check                          result                                           bad case
=============================  ===============================================  ===========
scan shift, tile               4 chains of 1,456 and 1,457 flops, all 5,826     fails
scan shift, top                16 chains of 3,361 to 3,414 flops (placed top)   fails
four-state reset simulation    both levels, power-up and each reset alone       fails
flops behind clock gates       tile 99.95%, top 99.93% (synthesized)            fails
SLVT share                     tile 13.8%, top 4.5% (placed)                    fails
tile utilization               55.6% against 58%                                fails
SRAM enables without access    idle none, workload 3,382 a slice (intake)       fails
idle / partial power           10.5% / 19.3% of full load                       fails
IR at 1.25 x full load         VDD 2.46%, VSS 2.37% (unit)                      fails
flat timing                    setup -134.4 ps, hold -259.9 ps                  fails
=============================  ===============================================  ===========

Two of these misses have been mended since. The 90.72 um outline of commit
4fe7a7d brings the routed tile to 58.1% (R12 after its ECO), and the RTL after
freeze reads an intake register file only for a record that dispatch takes
(commit 41cc630), so ``make macro-enables`` finds no unused read on it (commit
2989151).

Power comes from a Verilator run of the whole unit, the top netlist with the
eight tile netlists, at the typical corner, with activity of every pin:

.. code-block:: text

   level     full mW    idle mW partial mW     idle  partial
   tile       67.244      3.092      7.169     4.6%    10.7%
   top        19.679      6.036      9.588    30.7%    48.7%
   unit       86.923      9.128     16.756    10.5%    19.3%

The unit meets both ratios, but the top's own idle power is 31% of its full
load: 5.4 of its 6.0 mW idle are BUFx24 buffers in the ungated tree, mostly
the delay buffers that balance the top's registers against the tiles'
insertion (run record: Top clock tree).

The IR maps feed each rail at its bumps (three points on the M9 strap under
each, a 10 um square) and take the SRAMs at the specification's estimates,
accessed every cycle:

.. code-block:: text

   VDD  worst drop: tile 3.93 mV (0.56%, share 1.0%), top 17.19 mV (2.46%, share 2.0%)
        die south-east  10.86 mV (1.55%)  tile g_tile[3].u_tile
   VSS  worst drop: tile 2.99 mV (0.43%, share 1.0%), top 16.59 mV (2.37%, share 2.0%)

.. image:: top_ir_vdd.png

The unit is within 3%, but the top's own drop is over its 2.0% share of it,
with the hot spots in the control column on the west edge. The tiles' current
enters the top at the centres of their M6 pin straps, which overstates the
drop over each tile.

Flat timing read the top's tree-stage netlist with parasitics estimated from
placement, and each tile copy with the routed tile's SPEF:

.. code-block:: text

   mode   corner  setup WNS    setup TNS  hold WNS   hold TNS  unconstrained
   func   slow       -134.4      -4513.2    -222.1  -230186.4              0
   func   fast         31.6          0.0    -259.9  -281423.5              0
   func   slow   tile  setup     -76.0           4.9       -80.9
   func   fast   tile  hold       -5.8           2.6        -8.4
   func   slow   clk   all 793.9 (53816), top 855.7 (7208), tile 784.3 (46608)

Inside the tiles, hold reads 8.4 ps worse than alone, more than the 6 ps of
margin the tile keeps. Setup at tile endpoints misses by 76 ps against +4.9 ps
alone. The top's registers sit 71 ps after the tiles' own in this reading,
which points at the tiles' input paths from the top, but the paths behind the
tile figure were not read one by one. The shift mode leaves 106,111 endpoints
untimed, because OpenSTA passes no clock through a clock gate whose test
enable is held at 1.

Open points
-----------

- The scan shift simulation runs the netlist without delays, so it proves
  the chains' connections and their order of shifting, not their hold
  timing. It also takes each chain's expected length from the netlist
  itself.
- Sign-off's mutant check leaves these survivors, on the tile in T12 and on
  the top on the RTL of commit e9a5226:

  =====  ===========================================  ==========================================
  level  mutant                                       why it survives
  =====  ===========================================  ==========================================
  top    ``axi_reset`` stuck at 0 in the register     it only repeats an access at an AXI reset,
         access handover (``u_control.execute``)      whose outcome the interface leaves
                                                      undefined
  tile   the walker's address reset value             it is seen only on ``bank_addr`` while
         (``u_walker.addr``)                          ``bank_req`` is low
  tile   level 3's entry of the words-per-row table   it changes only the step to a level-3
         (``level_cols``, 2 becomes 0)                box's second row pair, which no bench
                                                      case catches
  tile   the root clock gate's enable stuck at 1      it costs power only, and the idle
                                                      root-gate check of the macro-enable
                                                      harness, which sign-off does not run,
                                                      catches it
  =====  ===========================================  ==========================================
