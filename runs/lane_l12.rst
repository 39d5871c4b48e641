L12: the lane with its SRAMs clocked ahead again
===================================== ================= =================
Figure                                L11               L12
===================================== ================= =================
tree stage                            74 s              82 s
detailed route                        43.5 min          37.3 min
ECO, two rounds                       about 56 min      54.5 min
ECO round 1, before / after           -1.756 / -0.075   -0.997 / +0.068
ECO round 2, before / after           -0.475 / -0.076   -0.020 / +0.164
hold before the ECO                   -0.201 ns         -0.101 ns
===================================== ================= =================

(ECO figures are the ECO's own timer on the extracted database in the
functional mode at the slow corner, before and after its setup repair.)

The whole ``signoff run`` on L12 passes every check but the record (figures
moved, as in L11) and slack. The SRAM reads met. Setup misses by 0.170 ns
on 8 of 4,968 endpoints, all ``u_reflect/u_mac_c/vector``, from the schedule
register ``tone_at[16]``: it drives an sg13g2_buf_1 at 60 fF, then the
select's sg13g2_nor2_2 drives 119 fF at a 0.78 ns slew and two more
sg13g2_buf_1 fan-out buffers, ahead of the update's sum and saturation. The
ECO's timer had read +0.164 ns after its second round, so it read this stage
0.33 ns better than sign-off, and its repair did not size those drivers.

