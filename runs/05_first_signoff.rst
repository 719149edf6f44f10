Run 05: first whole sign-off run
================================

The first whole ``signoff run`` judged the routed database of the 12-row
design (the 1.6:1 die of run 02, first route). It took 26 minutes. 23 checks
passed. Six failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed ... ahb_htrans[0], ahb_hwdata[16] ...
   FAIL  crossings    fail unlisted/func: 109 crossings with no [[crossing]] entry ...
                      scheme = "?"; from = ["u_reg_bridge.ready_count"]; to = ["u_reg_bridge.u_ready_sync.stage"]
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst rebuffer5236/A 0.3284 ns (at most 0.32)
   FAIL  drc          fail rule/V1.S.3: 73 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  ir           fail drop/VDD: 5.011 % (at most 2), 35.1 mV at u_pair_out.u_pair_queue.u_macro (206.194, 66.624)
                      fail drop/VSS: 3.19 % (at most 2), 22.3 mV at u_pair_out.u_pair_queue.u_macro (206.194, 66.24)
   ERROR record       runs/signoff.csv has no row for gyor_ipu

Causes and fixes:

- **structure.** AHB-Lite ``htrans`` bit 0 only tells IDLE from BUSY and
  NONSEQ from SEQ, which the slave treats alike, and write-data bits 30 to 16
  belong to no register field. Both are listed under ``[[allow]]`` with that
  reason. No logic is missing.
- **crossings.** The bridge's crossings had no entries. The handshake toggles
  are synchronizers, the held request and response fields are qualified by
  them, and the resets reach only their synchronizers; all are now listed.
  One was a real fault of structure: the hclk synchronizer of the bridge's
  ready level sampled a decode of a 4-bit counter, which can glitch. The
  compare is now registered in the RTL (a8d09dd), and every bench run
  passes.
- **electrical.** Nine buffer inputs were 8 ps over the 320 ps slew limit
  at SS. The repairs after global routing now keep a 10% slew and load
  margin (cd7c90d).
- **drc.** 73 markers of V1.S.3 (corner-to-corner spacing of V1 cuts), in
  62 of the 308 windows that the deck drew. Stock blocks have none, so this
  is the router's via placement on M1 and M2 and is still open.
- **ir.** The drop map in 20 um tiles is 5 to 11 mV over most of the core
  (0.7 to 1.6%) and peaks at 35 mV over the pair queue, which stands flush
  with the east edge. Only two M5 and three M6 straps cross it, and no M7 or
  M9 strap reaches it, so its 3 mW come through a long M6 run from the
  nearest M7 strap. Still open.
- **record.** Written once the layout is final.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +38.9 ps
   * - hold slack, func, FF
     - +10.3 ps
   * - clock latency and skew, SS
     - 239 ps, 31 ps
   * - power, workload at TT
     - 69.6 mW, 45.7 mW of it in the macros
   * - cells after synthesis
     - 50,891
   * - placed cells, utilization
     - 61,804, 57.4%
   * - mutants, all and control
     - 96.7%, 85%
   * - lines and branches covered
     - 99.4%, 99.5%

Not run in this pass: the hand-off views were built but not compared with
the layout, and no ``[[fault]]`` of the project's own is listed.
