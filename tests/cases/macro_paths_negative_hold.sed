# input hold of u_pbuf3 in func below zero
0,/^u_pbuf3\.u_macro/s/^\(u_pbuf3\.u_macro  *[^ ]*  *[^ ]*  *\)[0-9.][0-9.]*/\1-4.0/
