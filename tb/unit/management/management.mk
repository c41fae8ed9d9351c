I2C_TB_BUILD := build/unit/management

UNIT_TESTS += unit-i2c

.PHONY: unit-i2c

# register writes and reads on the bus, checked transfer by transfer
unit-i2c:
	mkdir -p $(I2C_TB_BUILD)
	iverilog -g2005 -o $(I2C_TB_BUILD)/i2c_master_tb tb/unit/management/i2c_master_tb.v \
	    rtl/management/i2c_master.v rtl/common/sync_bit.v
	vvp -n $(I2C_TB_BUILD)/i2c_master_tb > $(I2C_TB_BUILD)/i2c_master.log
	grep -E '^(ok|PASS|FAIL)' $(I2C_TB_BUILD)/i2c_master.log
	grep -q '^PASS i2c_master$$' $(I2C_TB_BUILD)/i2c_master.log
