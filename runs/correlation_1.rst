=====================================================
Run correlation_1: the flow's timing against sign-off
=====================================================

The routed-layout repair of signoff_4 left the -1.0 ps read path of trie level 4
in pipe 1 untouched at setup margins of 20 and 40 ps, and the ECO script said the
flow's extraction read macro read paths up to 25 ps kinder than sign-off's. The
path was read again, clock expanded, once with the flow's SPEF and once with the
sign-off run's, on the same database, libraries and functional constraints
(scripts/path_compare.tcl, in OpenROAD, one corner a session).

Before
======

On the layout of 986837d (sign-off parasitics from a ``--only slack`` run), the
endpoint ``g_pipe[1].u_pipe.u_level_4.b_node_match`` read as follows at SS.

==============================  ==============  ===============  ==========
Point                           Flow SPEF (ps)  Sign-off (ps)    Difference
==============================  ==============  ===============  ==========
Macro clock pin                 318.6           324.8            +6.2
Read data out                   558.4           564.6            +6.2
Data at the register            1000.3          1002.5           +2.2
Capture clock at the register   1022.4          1027.8           +5.4
Slack                           -4.7            -1.0             +3.7
==============================  ==============  ===============  ==========

The flow was 3.7 ps pessimistic on this path, not kinder. Its own final report
gave -14.2 ps, but at scan_en to the test-enable pins of clock gates, which the
layout mode timed at the 740 ps functional period. The repair spent its effort
there and never reached the read path. Two causes were found:

- The kit's technology LEF gives the cut layers no resistance, so the flow's
  extraction left every via out. The clock reached both ends of the path 5 to
  6 ps early. Sign-off gives each cut the platform's resistance.
- scan_en is held at 0 in the functional mode and switches only at the 10 ns
  shift period, where sign-off times it. The layout mode timed its setup at
  740 ps.

Fix
===

flow/via_resistance.tcl sets the platform's cut resistances before every
extraction of the flow (final report, ECO, views). The layout mode keeps only
the hold checks from scan_en (constraints/gelada_rru.sdc). The ECO's setup margin
goes from 40 to 5 ps and the hold margin of repair from 10 to 4 ps, since the
flow no longer needs to cover an unexplained gap.

After
=====

On the base that sign-off signoff_5 judged (clean build of df3b642), the same
endpoint reads as follows. The read path now ends at another bit of the
memory's read data.

=======  =====================  ==============  ===============  ==========
Corner   Check                  Flow SPEF (ps)  Sign-off (ps)    Difference
=======  =====================  ==============  ===============  ==========
SS       setup slack            +88.5           +90.8            +2.3
SS       macro clock pin        312.8           321.0            +8.2
SS       capture clock          1029.1          1036.2           +7.1
SS       data at the register   913.8           919.3            +5.5
FF       hold slack             +60.8           +59.3            -1.5
FF       capture clock          210.0           217.0            +7.0
=======  =====================  ==============  ===============  ==========

Over the whole layout, the flow's final report and sign-off agree within 2 ps:

=======================  =============  ==========
Figure                   Flow (ps)      Sign-off
=======================  =============  ==========
Setup WNS, SS            +15.5          +13.6
Hold WNS, FF             +6.4           +6.3
=======================  =============  ==========

Sign-off's extraction still puts the clock 7 to 8 ps later than the flow's, on
both ends of a path, so that slack differs by about 2 ps. The cause of that
remainder was not found. The flow reads one extraction for both corners, as
sign-off does (one set of RC rules serves both, sign-off's corners note), and
the final report reads it for each corner.
