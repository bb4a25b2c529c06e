# Spare cells that the release 1.2 metal-only change uses, and the net on each pin
instance,role,function,pins
spare_g002_nand0,nand0,write_accept_n,A=net2977 B=_034922_ Y=eco_write_accept_n
spare_g002_inv0,inv0,write_accept,A=eco_write_accept_n Y=eco_write_accept
spare_g037_nand1,nand1,upper_regions,A=_027239_ B=_027197_ Y=eco_upper_regions
spare_g039_oai,oai,low_offsets_n,A1=_026760_ A2=_026759_ B1=_026761_ B2=_026761_ Y=eco_low_offsets_n
spare_g038_nor1,nor1,upper_low_offsets,A=_027197_ B=eco_low_offsets_n Y=eco_upper_low_offsets
spare_g039_aoi,aoi,upper_offsets_n,A1=_033777_ A2=eco_upper_regions B1=eco_upper_low_offsets B2=eco_upper_low_offsets Y=eco_upper_offsets_n
spare_g037_inv0,inv0,upper_offsets,A=eco_upper_offsets_n Y=eco_upper_offsets
spare_g039_nand1,nand1,upper_mapped_n,A=_027195_ B=eco_upper_offsets Y=eco_upper_mapped_n
spare_g039_nand0,nand0,id_select_n,A=_033789_ B=_027238_ Y=eco_id_select_n
spare_g038_nand1,nand1,read_only,A=eco_id_select_n B=eco_upper_mapped_n Y=eco_read_only
spare_g037_nor0,nor0,writable_low_n,A=_033803_ B=_033799_ Y=eco_writable_low_n
spare_g037_nor1,nor1,writable_high_n,A=_033807_ B=_033796_ Y=eco_writable_high_n
spare_g037_nand0,nand0,writable_single,A=eco_writable_low_n B=eco_writable_high_n Y=eco_writable_single
spare_g037_aoi,aoi,writable_n,A1=_027195_ A2=_027241_ B1=eco_writable_single B2=eco_writable_single Y=eco_writable_n
spare_g042_nor0,nor0,read_error,A=_028638_ B=eco_read_only Y=eco_read_error
spare_g041_aoi,aoi,error_request_n,A1=eco_writable_n A2=eco_write_accept B1=eco_writable_n B2=eco_read_error Y=eco_error_request_n
spare_g038_inv0,inv0,error_request,A=eco_error_request_n Y=eco_error_request
spare_g038_flop,flop,error_first,CLK=clknet_leaf_41_ahb_hclk D=eco_error_request SE=net229 SI=_014562_ QN=eco_error_first_n
spare_g041_nor0,nor0,error_second_next,A=net1936 B=eco_error_first_n Y=eco_error_second_next
spare_g041_flop,flop,error_second,CLK=clknet_leaf_20_ahb_hclk D=eco_error_second_next SE=net212 SI=_014064_ QN=eco_error_second_n
spare_g041_nand0,nand0,response,A=eco_error_first_n B=eco_error_second_n Y=eco_response
spare_g038_buf,buf,hreadyout_drive,A=eco_error_first_n Y=eco_hreadyout
spare_g041_buf,buf,hresp_drive,A=eco_response Y=eco_hresp
spare_g039_nor0,nor0,id_read,A=_028638_ B=eco_id_select_n Y=eco_id_read
spare_g039_nor1,nor1,read_data_8_n,A=_043492_ B=eco_id_read Y=eco_read_data_8_n
spare_g039_inv0,inv0,read_data_8,A=eco_read_data_8_n Y=eco_read_data_8
