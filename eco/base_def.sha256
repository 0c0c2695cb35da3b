# Signed-off routed base of tarqeq_gdc, which the error interrupt starts from;
# build/ stands for the build folder. Written by make irq-base-sum.
84bc4445fcda751c64ba1867aa082415a3cc998605e4d5e8216357f2533c8ed2  build/finish/tarqeq_gdc_final.def
