r12: rebuild of main with the stream register pull, through global routing
==========================================================================

Run r12 is ``make global_route`` in a fresh clone of commit 0c8a540, with ``build`` a link to an
empty folder, 8 threads. It is the first run of the stream register pull of 255fca4 past the tree
stage. It was stopped after global routing to give the ECO trial of r10 (attempts 10 to 13) the
memory that detailed routing needs; no detailed route, sign-off or own check ran. Its figures come
from the make output of the run (its stage logs of global routing were overwritten, below).

::

   synthesis          136 s, a netlist byte for byte equal to r11's
   placement          global 418 s: "pulled 4 of 152 stream port registers to (86.8, 253.8) um"
                      (head_beat[10], [13], [14] and [15], from 79 to 90 um west-east and 184 to
                      193 um south-north); detailed 70 s, setup +21.5 ps at SS on the placement
   clock tree         "stream port tap port_n: 152 registers": one stream tap, where r11 had two;
                      762 s, 2.7 GB
   global route       no congested cell after repair; setup +10.3 ps, hold +14.9 ps (r11: +10.2
                      and +14.9); 1,335 s, 4.3 GB

A second ``make signoff`` was then started by mistake in the same folder while the first was still
writing its global-route outputs. Stopping it made make delete ``5_1_grt.odb`` as the target of an
interrupted recipe, and its ``tee`` had truncated the stage's log. A third make from global routing
was stopped when the ECO trial took the memory, and make deleted the target again. So r12 leaves its
databases up to the tree stage but none of global routing; the figures above are those printed by
the first make.

What it shows: the pull moves the four far stream registers next to the others in a clean build,
the tree stage builds a single stream tap, and timing at global route matches r11's. The routed
figures, the clock report (insertion, skew, port against mean) and sign-off of a layout with the pull
are still open.
