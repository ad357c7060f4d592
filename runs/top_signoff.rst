Top sign-off after routing
==========================

Sign-off judged the routed top of ``route-top-3`` once, with the slice of
``route-6`` as its block::

    signoff run -j 4 signoff/dce_top.toml --only slack,electrical,clocks,placement,routing,antenna \
      --out build/signoff/route.top

The top is timed with the slice's views as given, not flat.

::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 1099 s
    FAIL  slack        38 of 42 items passed, 1102 s
            fail output_setup/func/SS: -0.3918 ns (at least 0), u_slice3/scan_out[0] to scan_out[48];
              1 of 543 endpoints miss, by 0.3918 ns in all
            fail setup/func/SS: -0.047398 ns (at least 0), scan_in[48] to u_slice3/scan_in[0];
              1 of 34507 endpoints miss, by 0.0474 ns in all
            fail output_setup/func/TT: -0.24686 ns, u_slice3/scan_out[0] to scan_out[48]
            fail output_setup/func/FF: -0.16509 ns, u_slice3/scan_out[0] to scan_out[48]

The four failing items are the two paths of the top's ``scan_in[48]`` and
``scan_out[48]`` in the functional mode, and nothing else. With 16 chains a
slice, bit 48 is slice 3's first chain, on ``core_clk``, and the fabric
chain is bit 64 (``scan_chains {{fabric_clk 64 1} {core_clk 65 24}}``).
``constraints/dce_top.common.sdc`` still names ``scan_in[48]`` and
``scan_out[48]`` as the fabric chain, so these two ports take the fabric
clock's budget and the crossing bound of one core period. The flow's own
report shows the same two paths in the group ``path delay`` (-381.6 ps at
SS). The fix is in the constraints: the fabric chain's bit becomes 64.

Routing failed on eight top wires at eight slice pins, two markers each,
out of 2,080 slice pins::

    FAIL  routing      5 of 6 items passed, 2054 s
            fail rules/Lef58EolKeepOut/M5: 16 in .../route.top/routing/violations.txt:
              _019977_ and inst:u_slice0 at 181.872 226.344 um,
              _019985_ and inst:u_slice1 at 244.560 226.344 um and 13 more

All lie at y = 226.344 and 130.326 um, 84 nm inside a slice: at the top
edge of its pins, where the abstract's M5 obstruction now begins
(``top_routing.rst``). Those eight wires end on the pin at its top edge,
against the obstruction's edge, and sign-off's checker holds them to the
M5 end-of-line keep-out; the router's own check counted none. Opening the
obstruction further, by the keep-out distance above the pins, should clear
them: in the routed slice no metal but the pins' own wires lies over the
row of pins below 0.3 um. That change was not made or run.

The clock group had not ended when this record was written.

Not run here: lock, design, bench, rtl, equivalence, macros, grid, power,
ir, drc, lvs, levels, parasitics, sdc and the other groups.
