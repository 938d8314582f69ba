R1: first synthesis at full size, L = 48
========================================

Both levels were synthesized at SS with the RVT, LVT and SLVT libraries, the
register-keeping policy and the grade's derates, from the complete RTL.

=========  =======  =========  =====  =====  =====
level      cells    registers  RVT    LVT    SLVT
=========  =======  =========  =====  =====  =====
rme_core   52,269   13,787     71.1%  15.7%  13.3%
rme_top    19,125   7,534      96.5%  2.1%   1.4%
=========  =======  =========  =====  =====  =====

The core comes out 18,000 cells under the plan's 70,000 at the largest lane
count the requirements accept, so L stays at 48, the value nearest the
estimate. The flat design is about 228,000 cells and 55 SRAMs; the plan's
305,000 assumed 70,000 a core.

The synthesis estimate met the clock with no margin on the core (worst path
inside the MLP's layer-1 multiply stage) and with 1 ps at the top. The MLP
alone missed by 49 ps with RVT cells only and met with LVT allowed, so the
library set keeps all three flavours and the SLVT share is checked after
each synthesis (at most 32%).
