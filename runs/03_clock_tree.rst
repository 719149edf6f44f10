Run 03: clock tree and trunk
============================

The trial tree put its root buffer at the centroid of the direct loads of
clk, which leaves out most of the flops, since they sit behind clock gates.
The root now goes to the centroid of every sink of clk (flops behind the
gates too, and the memory clock pins), at (109.2, 77.8) um. The trunk from the
southwest pin to it is 178 um long, routed on M6 (105 um) and M7 (73 um).

The tree builder put a root buffer of its own right behind the trunk's root
buffer. Its loads now move up to the trunk's root buffer, and the buffer is
removed, which took 24 ps off the insertion delay at SS.

The technology LEF allows widths of 0.032 um and then 0.16 um on M6 and M7,
and the wider cuts need bar vias that the router does not use. The router
wrote the double-width trunk at the least width (DRT-9973), so the trunk
rule now asks for double spacing only.

Trunk variants
--------------

Each variant was placed, routed and extracted from the same netlist. Arrivals
are late rise arrivals in OpenSTA with the router's extraction. The trunk is
measured from the clk port to the input of the root buffer, that is the pin
buffer and the trunk wire. The root buffer drives the five branches of the
tree and is counted with the tree.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trunk at SS (ps)
     - Root buffer output at SS (ps)
     - Insertion at SS / FF (ps)
     - Skew at SS / FF (ps)
     - Setup WNS at SS (ps)
   * - Root at the centroid (kept)
     - 51.8
     - 88.7
     - 263.4 / 181.5
     - 23.4 / 18.7
     - +41.0
   * - Root a quarter of the way back to the pin
     - 42.5
     - 75.0
     - 260.1 / 178.0
     - 40.1 / 31.5
     - +27.9
   * - One repeater halfway along the trunk
     - 71.2
     - 101.3
     - 274.6 / 186.8
     - 22.9 / 18.8
     - +29.5

The trunk meets its 60 ps budget at the centroid. Moving the root towards the
pin shortens the trunk but lengthens the branches to the east half, which
doubles the skew for 3 ps of insertion. The repeater adds a stage that
costs more than the wire it halves, since the 178 um wire at the least
width is only about 23 ps.

Sign-off's clocks check passed all 16 items on the first routed database:
latency 239 ps at SS (mean over the registers), skew 31 ps, port skew
10 ps and clock slew 29 ps at TT against 60 ps.
