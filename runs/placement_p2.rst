Placement P2, the tile after the magnitude fix
==============================================

The tile placed again on commit 0bb08b7, in which the magnitude unit registers
each square in two halves. Only the tile was rerun, since the top takes the
tile through its views and its own logic did not change.

=====================  ===============  ===============
figure                 P1               P2
=====================  ===============  ===============
cells after synthesis  28,753           29,220
flops                  7,168            7,278
global placement       -12.4 / -42.2    -7.9 / -7.9
detail placement       -12.5 / -31.3    -3.8 / -3.8
placed area            4831 um2, 58%    4913 um2, 58%
=====================  ===============  ===============

The worst path is now the four-operand add into the power register, and the
next is a lane's multiplier from the tap copy::

    Startpoint: magnitude.square_re[1][0]$_DFF_P_
    Endpoint: magnitude.power[55]$_DFF_P_            -3.8 ps
    Startpoint: gen_lane[2].lane_pipeline.copy_im[2]$_DFF_P_
    Endpoint: gen_lane[2].lane_pipeline.multiplier_im.low_part[15]$_DFF_P_

Both levels are within the 5% goal at placement (WNS no worse than -44 ps).
The remaining paths are left to the repair after the clock tree.
