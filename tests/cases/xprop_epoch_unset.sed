/^ *force dut\./d
/^ *release dut\./d
