# INSTRUCTION REGISTER
instruction_register 4 0001 IDCODE

# INSTRUCTIONS
# Every opcode not listed selects BYPASS.
instruction IDCODE 0001 IDCODE
instruction MBIST_CONTROL 1000 MBIST_CONTROL
instruction MBIST_STATUS 1001 MBIST_STATUS
instruction BYPASS 1111 BYPASS

# DATA REGISTERS
data_register BYPASS 1 "bypass between tdi and tdo"
field BYPASS bypass 0 0 capture 0

data_register IDCODE 32 "device identification"
field IDCODE version 31 28 capture 0x1
field IDCODE part_number 27 12 capture 0x4B52
field IDCODE manufacturer 11 1 capture 0x000
field IDCODE marker 0 0 capture 0x1

# A 1 shifted in and updated starts a run. The register captures the running flag, so a read shows whether a
# run is in progress.
data_register MBIST_CONTROL 1 "memory BIST start"
field MBIST_CONTROL start 0 0 capture running

data_register MBIST_STATUS 12 "memory BIST status"
field MBIST_STATUS pass 0 0 capture pass
field MBIST_STATUS running 1 1 capture running
field MBIST_STATUS done 2 2 capture done
field MBIST_STATUS fail 11 3 capture fail

# FAIL BITS
macro_fail 0 "bank 0 half 0" fakeram7_64x256
macro_fail 1 "bank 0 half 1" fakeram7_64x256
macro_fail 2 "bank 1 half 0" fakeram7_64x256
macro_fail 3 "bank 1 half 1" fakeram7_64x256
macro_fail 4 "bank 2 half 0" fakeram7_64x256
macro_fail 5 "bank 2 half 1" fakeram7_64x256
macro_fail 6 "bank 3 half 0" fakeram7_64x256
macro_fail 7 "bank 3 half 1" fakeram7_64x256
macro_fail 8 "header" fakeregfile_128x64

# STATUS CODES
status_code 0x000 idle "no run in progress and no result held"
status_code 0x002 running "run in progress"
status_code 0x005 pass "run done, every macro passed"
status_code 0x004 fail "run done, fail bits set; the code is 0x004 plus the fail bits shifted left by 3"

# RUN LENGTH
# A run of 2 x (128 + 5 x 256) = 2,816 steps ends well inside the bound of 6,000 clk cycles, which is 353 tck
# cycles at 50 MHz.
run_limit_clk_cycles 6000
run_limit_tck_cycles 360
