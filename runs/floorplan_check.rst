Floorplan check on a flipped SRAM
=================================

The floorplan check was run once on a layout that breaks one of its rules, to
see it fail. The placed DEF of the first full placement was copied, and the
residual SRAM of lane 1 was turned from MY to R0 in the copy::

   <     - g_lane\[1\].u_lane.u_residual_ram.u_ram fakeram_256x128 + FIXED ( 78260 2160 ) FN ;
   >     - g_lane\[1\].u_lane.u_residual_ram.u_ram fakeram_256x128 + FIXED ( 78260 2160 ) N ;

The check reported the SRAM and exited with 1, while every other item passed::

   FAIL g_lane[1].u_lane.u_residual_ram.u_ram is R0, wanted MY
   check: 1 failed

On the unchanged DEF all items passed and the check exited with 0. Only this
one fault was planted; the other items were not seen to fail.

Flow guards
-----------

The guards that stop ``make place`` were each seen to fail once, in scratch
sessions on the grid checkpoint (``2_4_pdn``) of the same run:

====================================  ============================================================
Fault planted                         Message, exit 1
====================================  ============================================================
SDC with a port that does not exist   ``FLOW ERROR: ... names objects that the design lacks``
SDC without the ``est_*`` outputs     ``FLOW ERROR: the constraints leave endpoints, clocks or ports open``
lane 0's tap SRAM on its residual     ``FLOW ERROR: SRAM g_lane\[0\].u_lane.u_tap_ram.u_ram overlaps g_lane\[0\].u_lane.u_residual_ram.u_ram``
one cell's VDD pin disconnected       ``FLOW ERROR: 1 supply pins are not connected``
====================================  ============================================================
