Port budgets
============

The partition has one constraint set for all four instances. Its first
budgets come from the floorplan's wire lengths and are written by
``scripts/budget.py``. A budget is the external delay at the pin, counted
from the mean clock arrival at the partition's registers, at the slow
corner. The slack columns will hold each instance's worst slack on
the port group from the flat run across both levels, which sets the final
budget.

Spine links are budgeted for the east pair: 120 um of corridor and a
15 um hop, repeated every 40 um (185 ps), after a 63 ps
clock-to-Q, with 5% derate and 30 ps for the far register's clock arrival.
Channel pins take the top's budgets (650 ps out, 625 ps in) plus the
top's port buffer and 4 um wire (43 ps).

========================  =======================  =================  ========  ========  ========  ========  =================
port group                ports                    first budget (ps)  NW slack  NE slack  SW slack  SE slack  final budget (ps)
========================  =======================  =================  ========  ========  ========  ========  =================
requests (input)          wr_valid, wr_data        295
broadcasts (input)        alloc_valid, alloc_slot  295
configuration (input)     credit_limit             295
resets (input)            rst_n, link_rst_n        295
issue events (output)     iss_valid, iss_slot      245
busy and status (output)  slot_busy, credit_error  245
scan (input)              scan_en, scan_in         295
scan (output)             scan_out                 245
channels (output)         chan_valid, chan_data    700
credits (input)           chan_credit              675
========================  =======================  =================  ========  ========  ========  ========  =================
