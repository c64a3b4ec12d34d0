r06: global routing of the r05 tree, and the input-buffer checks
==================================================================

Global routing (then ``flow/route.tcl``, at commit efd2400 with 0.15 of M2 to M6 held back and half of
M2 to M5 in the macro channels) ran on the r05 clock-tree database. It ended with no overflow, but only
after 23 extra passes (23 minutes); repair on the global routes then added 569 hold buffers and 13
setup buffers. Its report (``reports/grt_setup.rpt``, SS, global-route parasitics):

::

   -106.7 clk cdef_valid u_feed.u_input.band_flag[1]$_DFF_P_
   -101.8 clk cdef_valid u_feed.u_input.band_flag[0]$_DFF_P_
     10.5 clk cdef_valid u_feed.u_input.size_flag[1]$_DFF_P_
     10.8 clk cdef_valid u_feed.u_input.size_flag[0]$_DFF_P_
     10.9 clk u_window.source_plane$_DFF_P_ u_window.west_column[2].u_column.sum5_s1[11]$_DFF_P_
     11.7 clk cdef_valid u_feed.u_input.row_bad_flag[1]$_DFF_P_
   worst slack min 15.00

Only the two band flags missed. Their path starts at the port with 500 ps of input delay, passes the
take signal (``cdef_valid && cdef_ready``) into buffers of fanout 7 and then 21 cells of compare logic:
the RTL chose between the port beat and a waiting beat ahead of the compare, and synthesis shared one
compare between the two. The clock arrival reads lower on global routes than on placement estimates:
the launch of an input counts from the mean arrival, 299.5 ps here against 342.2 ps in r05.

Decision: an RTL change (commit 645f78b). The checks of the port beat are registered in every cycle,
taken or not, and a per-slot bit chooses between them and the waiting beats' checks behind the
registers; the header flags follow the same rule. The benches pass unchanged. Detailed routing of this
database was started as a trial only (see r07), to learn the router's time and the later stages.
