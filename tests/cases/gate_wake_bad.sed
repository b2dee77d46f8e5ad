# Receive gate that closes one idle cycle late
s/^  assign rx_wake = wake_now | wake_hold;$/  logic wake_late;\
\
  always_ff @(posedge clk_tl_free) begin\
    wake_late <= wake_hold;\
  end\
\
  assign rx_wake = wake_now | wake_hold | wake_late;/
