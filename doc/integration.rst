Burst equalizer integration notes
=================================

``burst_equalizer`` is delivered as one hardened block in two revisions.
The base revision goes to first silicon. The ECO revision is a scripted
change of the base's routed database with tighter hold and slew targets,
and goes to the next stepping. Both have the same ports, pins, outline,
SRAMs, clock trees and power grid, so the chip sees the same abstract and
the same pin order. The timing models, the netlists and the layout
inside the outline differ (see Revisions and files).

Boundary
--------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - reset
     - minimum reset low time
   * - clk_eq
     - 8.547 (117 MHz)
     - rst_eq_n
     - 40 ns
   * - clk_tx
     - 9.615 (104 MHz)
     - rst_tx_n
     - 10 ns
   * - clk_ring
     - 38.461 (26 MHz)
     - rst_ring_n
     - 40 ns

The three clocks are mutually asynchronous. Every reset is active low,
asserts asynchronously and is released through a two-flop synchronizer in
each domain that it clears. The resets may be asserted in any order and
may overlap, and all three must be asserted after power-up. The behaviour
of each reset is given in the Burst equalizer interface (Clocks and
resets).

Each clock pin feeds its own tree inside the block. The chip must not
balance the block's registers against its own beyond the insertion
delays that the timing models carry.

Port budgets
~~~~~~~~~~~~

The block was closed with the budgets below, counted from the mean
arrival of the block's own tree at its registers. Inputs are assumed to
be driven by an ``sg13g2_buf_4`` and every output to see 20 fF. The chip
must keep its side of each path within the rest of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, output delay (ns)
   * - sample_valid, sample_data, sample_carrier, sample_slot, sample_first, sample_last, sample_ready
     - clk_eq
     - 3.4
   * - soft_valid, soft_data, soft_carrier, soft_slot, soft_first, soft_last, soft_ready
     - clk_eq
     - 4.3
   * - tx_in_data, tx_out_data
     - clk_tx
     - 4.3
   * - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - clk_ring
     - 15.0
   * - scan_in, scan_out, scan_en, test_mode
     - the chain's clock
     - 4.3 in functional mode, 15.0 in shift

The minimum input and output delays are 0. Sign-off added a clock
uncertainty of 0.25 ns (clk_eq), 0.30 ns (clk_tx) and 1.00 ns (clk_ring)
for setup, and 0.04 ns for hold in the base revision and 0.06 ns in the
ECO revision, with 5% on-chip variation on cells and wires.

Scan
~~~~

Every flop is a scan flop, stitched into ten chains: scan_in[0] to
scan_in[7] on clk_eq, scan_in[8] on clk_tx and scan_in[9] on clk_ring,
each ending on the scan_out of the same index. The tester runs all three
clocks at 40 ns (25 MHz) for shift and capture, holds scan_en high while
shifting and test_mode high for the whole test, and drives the scan ports
within 15 ns of the launching edge. With test_mode high the reset pins
clear the flops directly, bypassing their synchronizers.

Power
-----

VDD and VSS are the block's supply pins: vertical TopMetal1 straps, 2.2
µm wide at a 75.6 µm pitch across the whole block. The chip connects them
from TopMetal2, which the block leaves free. Each SRAM's VDD!, VDDARRAY!
and VSS! pins are joined inside the block.

Sign-off measured a static drop of 0.070% with every TopMetal1 pin shape
as an ideal source (30 on VDD, 31 on VSS) and the workload's activity:
0.786 mV on VSS and 0.842 mV on VDD in the base revision (run route-14),
0.786 mV and 0.838 mV in the ECO revision (run eco-15). Of the 2.5%
budget of each rail the chip may use 2.43% for its own grid up to those
pins.

SRAMs
-----

The eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros have A_DLY tied
high, as their datasheet asks, and the BIST inputs held inactive
(A_BIST_EN low). Their timing comes from the kit's Liberty at each
corner, which covers no A_DLY setting, so timing at their pins is as
good as that model.

Timing models
-------------

Each revision has a Liberty model for the slow, typical and fast
corners. Each was written in an OpenROAD session that loaded only its
own corner, from the extracted parasitics scaled as sign-off scales them
(1.12 times the capacitance at the slow corner, 1.0 at the typical, 0.88
at the fast), with the functional mode's case analysis, the built clock
trees and 5% on-chip variation. They carry no driving cell, no load and no
port budget, and no clock uncertainty is meant to be read from them: the
chip's own constraints give those. A model must be used at its own
corner only. Use the fast model for hold at the fast corner, never the
slow one scaled.

Revisions and files
-------------------

.. list-table::
   :header-rows: 1

   * - revision
     - stepping
     - hold uncertainty
     - max transition
     - sign-off configuration
     - make target
     - folder
   * - base
     - first silicon
     - 0.04 ns
     - 1.5 ns
     - ``signoff/burst_equalizer.toml``
     - ``make -f flow/Makefile views``
     - ``build/flow/views/``
   * - ECO
     - next stepping
     - 0.06 ns
     - 1.0 ns
     - ``signoff/burst_equalizer_eco.toml``
     - ``make -f flow/Makefile eco-views``
     - ``build/eco/views/``

The ECO revision is not a metal-only stepping. It adds cells (hold
buffers, repeaters, antenna diodes) and resizes others, so its next
stepping changes the front-end layers (active area, poly, implants and
contacts) under those cells as well as the metal and via layers; every
other cell of the base keeps its place and master. Its masks are to be
planned as a full set, not as a metal change of the base's.

Each views folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``burst_equalizer.gds``
     - layout, with the kit's cell and SRAM layouts merged
   * - ``burst_equalizer.lef``
     - abstract: outline, pins and blockages, with the antenna areas
       behind each signal pin (see Antenna areas at the pins)
   * - ``burst_equalizer_antenna.txt``
     - gate and diffusion area behind each signal pin, from which the
       abstract's antenna areas were written
   * - ``burst_equalizer.v``, ``burst_equalizer_power.v``
     - netlist without and with supply pins, fillers left out
   * - ``burst_equalizer_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at each corner
   * - ``burst_equalizer_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at each corner
   * - ``burst_equalizer_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode, as OpenSTA wrote them
   * - ``burst_equalizer_pins.txt``
     - edge, order, layer and place of all 342 signal pins

Antenna areas at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's abstract writer gives a block's pins no antenna values, so an
antenna check or repair at the chip would see no gate behind the block's
inputs. The views' abstract therefore carries, in each signal pin, the
sum of the kit's ANTENNAGATEAREA over the instance pins on that pin's net
(as ANTENNAGATEAREA, oxide model 1) and the sum of their ANTENNADIFFAREA
(drivers and diodes, as ANTENNADIFFAREA), both taken from the final
database by ``scripts/pin_antenna.py`` and written by
``scripts/lef_antenna.py``. The metal inside the block between a pin and
its cells is not written as partial metal area: the block's own antenna
check covers it as routed, but a chip check that sums metal over both
levels for a cumulative ratio sees only the chip's share. In the base
revision 139 inputs reach 0.109 µm² of gate and 32 reach 0.315 µm², in
the ECO revision 146 and 25. In both, scan_en reaches 0.725 µm², the
clock pins 1.451 (clk_tx), 2.902 (clk_ring) and 4.352 µm² (clk_eq), and
every output has 1.414 µm² of driver diffusion (run route-14's views).
Release 1.1's views (commit f4640ac) were written before this step, and
their abstract has no antenna values.

The pin order of both revisions is committed in
``doc/pin_order_base.txt`` and ``doc/pin_order_eco.txt``, written from
their databases by ``scripts/pin_order.py``. The two are the same.

Measured
--------

Worst slack from sign-off of release 2.0, in ns, with 5% on-chip
variation and each corner's extraction (base run route-14 at 0.04 ns hold
uncertainty, ECO run eco-15 at 0.06 ns):

.. list-table::
   :header-rows: 1

   * - revision, mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - base, func
     - 0.027 / 0.065
     - 2.087 / 0.077
     - 2.774 / 0.052
   * - base, shift
     - 2.889 / 0.065
     - 4.973 / 0.077
     - 6.083 / 0.052
   * - ECO, func
     - 0.107 / 0.056
     - 2.088 / 0.069
     - 2.775 / 0.051
   * - ECO, shift
     - 2.969 / 0.056
     - 5.016 / 0.069
     - 6.108 / 0.051

In the sessions that wrote the timing models of release 2.0, one corner
a session, which have no port budgets and the base's clock uncertainties,
the block read 0.082 ns (base) and 0.161 ns (ECO) of setup slack at the
slow corner, and 0.053 and 0.072 ns of hold at the fast corner (runs
route-14 and eco-15).
