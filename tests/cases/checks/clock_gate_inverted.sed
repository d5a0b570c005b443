# Clock only entry 3 of every FIFO on the falling edge, as the surviving
# mutant does at one entry of bank 0's fetch response queue
s/^      \.clk(clk),$/      .clk(index == 3 ? !clk : clk),/
