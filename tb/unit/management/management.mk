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

UNIT_TESTS += unit-management-planted

.PHONY: unit-management-planted

# Each planted fault is a copy of management_registers.v with one line changed
# so that one setting is cleared by the domain reset, and the register test
# must fail on it.
MANAGEMENT_PLANTED := leds-reset i2c-data-reset

unit-management-planted:
	for fault in $(MANAGEMENT_PLANTED); do \
	    case $$fault in \
	        leds-reset) edit='s/            error <= 1.b0;/            error <= 1'"'"'b0; led <= 4'"'"'d0;/' ;; \
	        i2c-data-reset) edit='s/            error <= 1.b0;/            error <= 1'"'"'b0; i2c_data <= 8'"'"'d0;/' ;; \
	    esac; \
	    dir=$(I2C_TB_BUILD)/planted/$$fault; mkdir -p $$dir; \
	    sed "$$edit" rtl/management/management_registers.v > $$dir/management_registers.v; \
	    if cmp -s rtl/management/management_registers.v $$dir/management_registers.v; then \
	        echo "$$fault: edit does not apply" >&2; exit 1; fi; \
	    iverilog -g2005 -o $$dir/management_tb tb/unit/management/management_registers_tb.v $$dir/management_registers.v \
	        rtl/management/i2c_master.v rtl/management/spi_master.v rtl/common/sync_bit.v; \
	    vvp -n $$dir/management_tb > $$dir/run.log; \
	    if grep -q '^PASS' $$dir/run.log || ! grep -q '^FAIL management_registers, ' $$dir/run.log; then \
	        echo "$$fault: not caught" >&2; exit 1; fi; \
	    echo "$$fault: caught ($$(grep -m1 '^FAIL' $$dir/run.log))"; \
	done
