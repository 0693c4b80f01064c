Runs
====

One row for each recorded run, newest last. Slack is at the worst corner and
area is the standard cells' without fill. Overflow counts the global-route
edges over their tracks, not over the adjusted capacity.

===============  ================  ========  ========  =========  ==========  =======  ==========
run              stage reached     WNS (ns)  TNS (ns)  hold (ns)  overflow    DRC      area (mm2)
===============  ================  ========  ========  =========  ==========  =======  ==========
first-synthesis  cloned placement  +0.219    0         not timed  not routed  not run  1.26
layout-to-gds    sign-off          +0.094    0         +0.048     0           0        1.31
rtl-freeze       sign-off (PASS)   +0.259    0         +0.040     0           0        1.31
===============  ================  ========  ========  =========  ==========  =======  ==========
