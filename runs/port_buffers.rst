.. ==========================================================================
.. port_buffers.rst
.. Port buffers placed at their pins
.. ==========================================================================

=================================
Port buffers placed at their pins
=================================

1 Cause
-------

The abstract port timing check of release 1.0 failed on 27 of 615 ports
at SS, up to 14.3 ps, nearly all staging data inputs. The abstract is
pessimistic on exactly the ports whose pin net is long. In the routed
database of rowbus-384a, ``stg_tdata[78]`` enters at the west edge at
y 135.2 um, and its port register ``u_stage.port_data[78]`` stands beside
the pin, but the port buffer ``input277`` that the flow inserts between
them stands at y 52.4 um::

    stg_tdata[78] pin 0.0 135.168
       input277 BUFx2_ASAP7_75t_L 2.322 52.38
          -> u_stage.port_data[78] SDFHx1_ASAP7_75t_L 2.322 134.73

The pin net therefore carried 21.1 fF, and the whole difference sits on
it. The view's setup arc for ``stg_tdata[78]`` asks for the data 25.4 ps
earlier, relative to the clock pin, than the block's path from the pin,
and the check's driving cell is 8.9 ps faster on the lumped pin
capacitance than on the routed net, which leaves 15.0 ps. Ports with short
pin nets agree within 3 ps (runs/handoff.rst section 3). The completion
data inputs ``cpl_tdata[64]`` to ``[70]`` had the same layout, with
buffers up to 112.6 um from their pins.

The port buffers are inserted before global placement, which pulls them
toward the logic. The registers were then moved to their pins after global
placement (flow/port_flops.tcl), but the buffers between pin and register
stayed where they were.

2 Change
--------

flow/port_flops.tcl now moves the buffers and inverters between each pin
and its port register together with the register, 630 cells in all. Ports
without a register, such as the TAP inputs and ``scan_en``, keep their
logic in place, and only their port buffer is moved to the pin.

3 Runs
------

Run portbuf-384a took the RTL of ungated-384a and the first form of the
change, which moved only the cells between pins and port registers, from
global placement through global route at 4 threads. The following table
compares it with ungated-384a. The pin-to-load distance is the largest
Manhattan distance from a pin to a cell on its net, and the wire
capacitance is the global route's estimate of each pin net.

===================================== ============ ============
Quantity                              ungated-384a portbuf-384a
===================================== ============ ============
Pins with a load beyond 20 um         93           5
Pins with a load beyond 40 um         71           4
Pin nets over 5 fF of wire            76           5
Pin nets over 10 fF of wire           60           4
Largest staging data pin net (fF)     16.62        1.64
Largest output pin net (fF)           10.23        1.97
Hold buffers after the tree           1,847        2,169
Hold buffers behind input pins        575          892
Overflow at global route              1,342        1,192
Setup at global route (ps)            -695.7       -599.6
Hold at global route (ps)             -119.9       -60.3
===================================== ============ ============

The five pins left beyond 20 um are ``scan_en``, ``tdi``, ``tms``,
``trst_n`` and ``rst_n``, which have no port register.

The 322 extra hold buffers are all behind input pins. The long pin nets
had supplied hold delay that the budgets need: an input's minimum delay is
0 ps from the reference register, and a port register is clocked up to
23 ps later, so with the 8 ps uncertainty and the flop's hold time
``stg_tdata[78]`` now needs four hold buffers at FF. The count after the
tree is therefore over the goal of 2,000 again. Setup and hold at global
route moved by amounts that the same placement shows from one tree to the
next (runs/leaf_span.rst), and are not credited to the change.

4 Combined run
--------------

Run pbgr-384a took the committed form of the change, which also moves the
port buffers of the TAP, reset, scan and AXI4-Lite pins, together with
the slew repair on the global route (runs/grt_repair.rst), from global
placement through global route at 4 threads. Its copy of
flow/port_flops.tcl differed from the committed one in a comment only.
The following table gives its figures at the end of the global route
stage beside those of ungated-384a.

===================================== ============ ============
Quantity                              ungated-384a pbgr-384a
===================================== ============ ============
Port buffers moved                    0            706
Pins with a load beyond 20 um         93           0
Pin nets over 5 fF of wire            76           0
Largest pin net (fF)                  21.35        2.82
Hold buffers after the tree           1,847        2,187
Buffers of the global-route repair    --           4,466
Pins over the slew limit              2,145        141
Overflow                              1,342        1,262
Setup WNS (ps)                        -695.7       -604.3
Setup TNS (ns)                        -1,006.6     -912.2
Hold WNS (ps)                         -119.9       -118.9
===================================== ============ ============

The first global route of pbgr-384a, before the repair, overflowed on
1,121 edges and read -706.6 ps, so the same placement again moved by about
100 ps between two routes.

5 Not done
----------

The abstract check itself needs extracted parasitics of a routed database
and was not run on either placement. On the global route's estimated
parasitics the view writer gives every port a 7.1 ps input slew, because
the estimate leaves the pin out of the net's network, so the check there
shows only the two longest completion inputs (``cpl_tdata[66]`` and
``[68]``, 12.4 and 13.3 ps at SS) and cannot stand in for the routed one.

6 Output register cones and scan output buffers
-----------------------------------------------

An output register at its pin still takes its data from a mux that
global placement left beside the logic behind it. In release 1.0 the
dispatch data mux stood about 150 um from its register, and that wire lay
on the ``dsp_tready`` path, which missed by 490.4 ps (runs/routed_pbgr.rst
section 5). flow/port_flops.tcl now also moves the gates that feed only
an output register's D pin, two levels back, with the register, 464 gates
in all. Run cone-384a took this change from global placement through
global route at 4 threads, on the RTL and floorplan of pbgr-384a. The
following table compares the two.

===================================== ============ ============
Quantity                              pbgr-384a    cone-384a
===================================== ============ ============
Gates moved with output registers     0            464
Worst dsp_tready path (ps)            -269.9       -103.6
Its endpoint                          dsp_tdata[9] store entry 6
                                                   clock gate
Hold buffers after the tree           2,187        2,173
Overflow                              1,262        1,374
Setup WNS (ps)                        -604.3       -908.2
Setup TNS (ns)                        -912.2       -967.1
Hold WNS (ps)                         -118.9       -75.8
===================================== ============ ============

The output register paths of ``dsp_tready`` no longer appear among its
three worst, which now end at the enables of the store entries' clock
gates (``u_dispatch.g_store[6].u_icg``), whose gated clock arrives about
200 ps before the register tree's. The worst setup path moved to the pick
loop's group register ``u_arb.win_group[0]``, whose output drives 28.1 fF
with a 363.8 ps slew. Placement changes elsewhere have moved that loop by
100 to 300 ps before (runs/leaf_span.rst), so the setup and overflow
figures are not credited to the change.

The sign-off run of pbgr-384a also failed the port buffer item of the
electrical check on the 16 scan outputs, which the scan stitching drives
straight from their scan-mode gates. flow/scan_stitch.tcl now puts a
``BUFx2`` between each gate and its pin and places it at the pin, and
scripts/check_floorplan.tcl follows that buffer from the gate to the port.
Run cone-384b took both changes through detailed placement. Its
floorplan check passed 23 of 23 items and the chain order check every
link, the early sign-off run on its global placement passed, and its
placed worst slack is the -221.1 ps of cone-384a. The floorplan check
fails, as it must, on a copy of that database in which one scan output is
cut from its buffer and tied low. Neither change has been routed.
