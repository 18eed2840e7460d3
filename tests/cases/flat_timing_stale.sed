0,/^\*D_NET [^ ]*/s//*D_NET stale_net/
