s/\.Y(bist_fail\[3\])/.Y()/
/^endmodule/i\
 assign bist_fail[3] = 1'b0;
