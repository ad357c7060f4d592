Top placement timing
====================

Runs ``place-3``, ``place-4`` and ``place-5``.

The first flow run missed setup at the top by 71.8 ps at SS, inside decoder
0's table builder (``lengths_q[59]`` to ``lengths_q[7]``). The top was then
synthesized again against the slice's SS view
(``make synth-top TOP_SLICE_VIEW=build/dce_slice/abstract/dce_slice_ss.lib``)
and placed in the new floorplan: the die follows the larger slice, and the
band is 95.85 um high. The target is a worst setup slack of -59 ps or better
after placement.

Long nets
---------

``place-3`` missed by 117.6 ps. Its worst paths all ran inside decoder 2's
table builder, from ``lengths_q[20]`` to ``lengths_q[35]``, ``[58]``,
``[89]`` and others. The end of the worst one read::

     3   13.5   32.8   31.0  987.1 ^ rebuffer7225/Y (BUFx6f_ASAP7_75t_L)
     1    1.2   13.4   35.9 1023.0 ^ rebuffer8529/Y (BUFx2_ASAP7_75t_L)
     9   16.5  135.8   71.3 1094.3 ^ max_length10897/Y (BUFx2_ASAP7_75t_R)
     4    4.3   36.5   79.4 1173.6 ^ _103361_/Y (OA21x2_ASAP7_75t_L)

The buffer ``max_length10897`` was put in by repair for the length of its
net alone, at the smallest size. It drove 16.5 fF with a slew of 136 ps, and
with the slow gate behind it cost about 80 ps more than a buffer sized for
the path. Repair had buffered 705 nets of the top in this way, because the
decoders' nets cross much of the band. In ``place-4`` repair buffered no net
for its length, and the timing-driven placement sized its own buffers. The
same paths then missed by 84.0 ps.

Spread of the decoders
----------------------

The worst path of ``place-4`` (``lengths_q[20]`` to ``lengths_q[12]`` in
decoder 2) had 29 logic cells and six buffers. The flip-flops of decoder 2's
table builder lay over 145 um of the band (10th to 90th percentile in x), and
those of decoder 1's token stream over 164 um. The band's cells need only 39%
of its free area, so at a target density of 0.55 the placer spread the four
decoders over each other across the middle of the band. ``place-5`` raised
the top's target density to 0.7. The decoders then stayed compact, the worst
slack rose to -27.5 ps, and global routing still ended without overflow, with
1.4% of the die above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-3``
     - ``place-4``
     - ``place-5``
   * - Density, longest unbuffered net
     - 0.55, 180 um
     - 0.55, no limit
     - 0.7, no limit
   * - Buffers inserted by repair after placement
     - 978
     - 617
     - 567
   * - WNS at SS (ps)
     - -117.6
     - -84.0
     - -27.5
   * - TNS at SS (ps)
     - -11,253.3
     - -8,248.7
     - -1,550.9
   * - Share of the die above 100% in global routing
     - 1.6%
     - 1.5%
     - 1.4%

Logic depth
-----------

Every path under -20 ps in ``place-5`` lies in the loop of the table
builder, in decoder 2: from ``g_decoder[2].u_decoder.u_build.lengths_q[111]``
to ``lengths_q[14]``, ``[13]``, ``[12]``, ``[8]`` and ``[21]``. The worst one
has 33 logic cells and four buffers between the two flip-flops. The logic
cells take about 900 ps of the 1,035 ps that the period leaves after
clock-to-output, setup and uncertainty, which leaves about 4 ps a level for
wires and buffers. This is the depth of the RTL, and it is reported to the
owner of ``huff_table_build``. In one
cycle the loop finds the lowest nonzero length (a 32-way priority encoder),
selects its 4-bit length, reads its slot counter, subtracts ``start_q``,
compares the offset with the free slots, and fans the clear enable out to
the 128 bits of ``lengths_q``. Registering the position of the next nonzero
length, or the blocked condition, one cycle ahead would take the encoder or
the compare off the loop.

Not checked: slack after the clock tree and routing. The slack of the paths
into and out of the slices rests on the slice's timing view from placement.
