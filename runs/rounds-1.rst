Run rounds-1: the routed repair rounds with SRAM-driver sizing and antenna repair
==================================================================================

route-6's stages up to the first detailed route (``5_2_route.odb``) were
copied and the flow resumed with 6 threads at the first routed repair
round (``make -f flow/Makefile OUT=DIR -o DIR/5_2_route.odb gds``), on
commits f73e534 and 742fbed of the flow scripts. The rounds now size the
drivers of SRAM inputs against the pins' 0.5952 ns limit and end with
antenna repair at a 10% ratio margin, and the last stage became a safety
net.

Round 1 sized 18 drivers and left one, a flip-flop, to repair_design::

    SRAM input limit 0.5952 ns, drivers sized above 0.4762 ns
    u_buffer1.u_macro/A_DIN[3] slew 0.614 ns: place36536 sg13g2_buf_2 becomes sg13g2_buf_8
    u_buffer1.u_macro/A_DIN[21] slew 0.482 ns: driver u_intake.buffer_write_data[21]$_DFF_P_ sg13g2_sdfrbpq_1 has no larger size, left to repair_design
    SRAM input drivers upsized: 18, left to repair_design: 1
    repair changed or added 559 cells; 1006 nets are routed again
    antenna after 0 rounds of repair: 0 nets over a rule

Round 2 sized one more driver and added three hold buffers. Its own
rerouting, which also moved neighbouring wires, then cost hold at the
SRAM data inputs (flow constraints, flow extraction, ns):

.. list-table::
   :header-rows: 1

   * - after
     - setup slow
     - hold slow
     - hold fast
   * - round 1
     - 0.114
     - 0.066
     - 0.050
   * - round 2
     - 0.114
     - 0.032
     - 0.041
   * - hold stage
     - 0.114
     - 0.065
     - 0.050

The worst path after round 2 ends at u_buffer3 A_DIN[17], launched by
``u_intake.buffer_write_data[49]`` through one buffer, 0.041 ns at the
fast corner. The hold stage (``flow/route_hold.tcl``, commit ef34cbd),
resumed from round 2's database, repairs hold on the extraction of the
final wires with every other cell locked::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    hold buffers added: 1; 2 nets are routed again
    antenna after 0 rounds of repair (0 diodes, ratio margin 10%): 0 nets over a rule

The safety net then found nothing on the hold stage's extraction::

    safety net: 0 nets over an antenna rule
    safety net: 0 SRAM inputs over their slew limit
    safety net: nothing to do, the database is written unchanged

Sign-off was not run on this layout. It decided the hold stage.
