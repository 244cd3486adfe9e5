violation type: Short
	srcs: net_a net_b 
	bbox = ( 10.5, 20.1 ) - ( 10.6, 20.2 ) on Layer M2
