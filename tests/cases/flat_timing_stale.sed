0,/^\*D_NET [^ ]*/s//*D_NET stale_net/
/^\*P xbo_req_cut\[0\] O$/d
