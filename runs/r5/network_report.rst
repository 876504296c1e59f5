Database: ``build/flow/results/asap7/rdoq/base/6_final.odb``.
Parasitics: extracted, 6_final.spef (SS), extracted, 6_final.spef (FF).
Clocks: propagated through the built tree.
Net lengths: routed, in um. Slack in ps, each corner timed in its own session.

===============  =========  =======  ========  ========  =======  ========  =======
Stage            Registers  In (um)  Out (um)  Setup SS  Hold SS  Setup FF  Hold FF
===============  =========  =======  ========  ========  =======  ========  =======
lane 0 result    84         24.2     61.6      -14.1     20.4     430.9     -5.5
lane 1 result    84         17.7     72.1      -6.3      13.1     420.0     1.2
lane 2 result    84         33.8     69.4      1.3       18.4     438.2     3.7
lane 3 result    84         55.5     70.6      -13.3     34.9     407.2     1.0
thread buffer 0  1354       162.7    41.3      187.4     19.1     548.2     -5.5
thread buffer 1  1354       162.7    42.8      190.6     27.3     568.7     -5.8
thread buffer 2  1354       162.7    41.5      192.1     27.2     559.0     1.2
thread buffer 3  1354       162.7    42.5      173.0     13.1     552.5     0.1
===============  =========  =======  ========  ========  =======  ========  =======

Longest nets:

* lane 0 result: in ``g_lane[0].u_lane/square0[24]``, out ``g_lane[0].u_lane/_00245_``
* lane 1 result: in ``g_lane[1].u_lane/level_8[1]``, out ``g_lane[1].u_lane/_00647_``
* lane 2 result: in ``g_lane[2].u_lane/square_zero[16]``, out ``g_lane[2].u_lane/_00647_``
* lane 3 result: in ``g_lane[3].u_lane/level_8[6]``, out ``g_lane[3].u_lane/_00282_``
* thread buffer 0: in ``net27813``, out ``u_network/_04518_``
* thread buffer 1: in ``net27813``, out ``u_network/_03199_``
* thread buffer 2: in ``net27813``, out ``u_network/_01429_``
* thread buffer 3: in ``net27813``, out ``u_network/_00438_``
