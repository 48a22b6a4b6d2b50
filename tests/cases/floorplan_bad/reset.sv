module top;
  mud_reset_sync u_reset (
  );
endmodule
