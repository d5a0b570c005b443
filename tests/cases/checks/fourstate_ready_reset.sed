# Remove the reset of the request queue's ready register
/if (!rst_n) begin/,/end else/{
  /ready <= 1'b0;/d
}
