# Signed-off routed late revision tarqeq_gdc_eco, which the error interrupt starts from;
# build/ stands for the build folder. Written by make irq-late-sum.
6abd87ad7cdbc9e363f677fbb68ceefc4c23ee13216f73a5495dca0cc88f25d7  build/eco/tarqeq_gdc_eco_final.def
