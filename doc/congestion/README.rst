Congestion maps
===============

Gcell usage of the first global route by routing layer, drawn by ``make
congestion-map`` (``scripts/congestion_map.tcl`` and
``scripts/congestion_picture.py``) from the clock tree's database. The
``release_2_2_*`` maps come from run s14's main configuration and the
``release_3_0_*`` maps from run o7, whose layout release 3.0's build commit
rebuilds. Blue is half the capacity or less, green to red up to full, white
over it, and grey a macro on the layers that it blocks.
