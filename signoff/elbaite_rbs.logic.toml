[[allow]]
what = "unread_input"
names = ["rx_seg_tlen"]
reason = "the packet length comes with the MAC's segment bus, and the block counts the bytes it writes itself"
