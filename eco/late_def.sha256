# Signed-off routed late revision tarqeq_gdc_eco, which the error interrupt starts from;
# build/ stands for the build folder. Written by make irq-late-sum.
daf7da4d98d01c127126233c78b08cc04eed734406e1a2b1c2ce356b843b681f  build/eco/tarqeq_gdc_eco_final.def
