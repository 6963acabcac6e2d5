# ordering and register gates held open
s/wire order_enable = work_pending | alloc_valid | ~core_rst_n;/wire order_enable = 1'b1;/
s/\.enable      (access | any_event | ~rst_sync_n),/.enable      (1'b1),/
