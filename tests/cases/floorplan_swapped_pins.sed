# Swap reg_req and reg_we in place on the west edge, each pin taking the other's net
s/^    - reg_req + NET reg_req /    - fault_swap + NET fault_swap /
s/^    - reg_we + NET reg_we /    - reg_req + NET reg_req /
s/^    - fault_swap + NET fault_swap /    - reg_we + NET reg_we /
