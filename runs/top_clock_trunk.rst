Top clock trunk
===============

Run ``cts-top-1``, from the top of ``place-6`` (netlist synthesized against
the routed slice's SS view of ``route-5``).

The top's ``core_clk`` reaches four slices, whose views carry about 300 ps of
their own tree at SS (``max_clock_tree_path``), 1,884 clock gates and 15,129
flip-flops in the band, and six SRAMs behind their gates. The stage builds
its own trunk (``flow/scripts/trunk.tcl``, ``trunk_blocks.tcl``), finding
every object by query: the clock pin on the die's south edge, the slices by
their master, the channel between the two southern slices and the band
between the slices' port edges.

* Before the tree, the slices' clock pins are taken off the clock, and
  BUFx12f buffers go up the channel every 50 um from the pin to the band's
  centre, where the last one, the hub, drives everything else. The trunk is
  kept from later steps (``set_dont_touch``).
* The tree builder then builds the band's tree below the hub, with the gated
  SRAM branches balanced as in the slice.
* After the tree, a buffer beside the hub feeds one buffer per side, each
  placed midway between the clock pins of its two slices, as an H.
* The slices' insertion delay is read from their SS and FF views at the slew
  that the feed gives, and the early side gets one BUFx4f at the hub at a
  time until the slices' registers and the band's meet at SS within 8 ps.

A first try fed the four pins from one buffer at the hub. The new slice puts
its clock pin 77 um from the channel, and the one buffer drove 60 fF of wire
to the four pins with a slew of 330 ps, which raised the slices' insertion
delay read from the view by 60 ps. The H feed gives 73 ps::

    trunk: channel at x 212, band from y 130 to 226
    trunk: 5 buffers, the hub clock_trunk_4 at the band centre
    trunk: the blocks' insertion delay at a slew of 73.4 ps is 297.0 ps slow, 169.2 ps fast
    trunk: round 0, band registers at 371.6 ps, block registers at 539.1 ps
    ...
    trunk: round 6, band registers at 512.0 ps, block registers at 515.6 ps
    trunk: fast corner, band registers at 298.3 ps, block registers at 311.9 ps

The slices' registers see the clock 167 ps after the band's unless the band
waits: the trunk and the H take about 240 ps to the slices' pins, and the
slices' own tree about 300 ps more. Six BUFx4f delay the band's tree.

Arrivals after the stage's repair, at the clock pins (ps)::

    clock        scene  sinks            count      min      max     mean   spread
    core_clk     slow   registers        15129    493.7    525.4    511.9     31.6
    core_clk     slow   port_registers    4204    504.5    523.1    513.1     18.6
    core_clk     slow   macros              10    218.2    522.5    397.4    304.3
    core_clk     fast   registers        15129    284.9    310.2    298.3     25.3
    core_clk     fast   port_registers    4204    293.6    310.2    300.8     16.6
    fabric_clk   slow   registers          146    141.3    154.5    149.8     13.2
    jtag_tck     slow   registers           58    126.6    133.5    132.6      6.8

The macros' row mixes the slices' clock pins (about 218 ps, 515 ps with
their own tree) and the six SRAMs (up to 522.5 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Trunk buffers, pin to hub
     - 5 BUFx12f (y = 2.4, 52.1, 101.8, 152.3, 178.5 um at x = 212 um)
   * - Tree of the band, as built (the builder's own figure)
     - 365.5 to 393.2 ps from the pin, skew 27.6 ps
   * - Slices' registers against the band's, SS
     - 515.6 against 512.0 ps
   * - The same, FF
     - 311.9 against 298.3 ps
   * - Hold buffers of the stage
     - 1,697
   * - Worst setup, core_clk, SS (estimated wires)
     - +106.2 ps

In ``cts-top-2``, with the slice of ``route-6``, whose clock pin no longer
has a port buffer ahead of its tree, the view gave 253.2 ps at SS and
151.2 ps at FF, and six delay cells again met at SS: band registers at
480.6 ps, slices' at 473.9 ps; at FF 283.3 against 296.1 ps.

Open: balanced at SS, the slices' registers are 13 to 14 ps late at FF, since
the slices' tree scales between corners unlike the band's mix of trunk, wire
and delay cells. The band's clock latency rose by about 140 ps for the wait.
