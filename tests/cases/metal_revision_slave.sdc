# AHB-Lite slave alone, on the fabric clock

create_clock -name fabric_clk -period 1250 [get_ports clk]
