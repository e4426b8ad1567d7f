STIL 1.0;

Header {
  Title "TAP bist_pass";
  Source "atpg/sim/write_stil.py";
}

Signals {
  "ahb_hready" In;
  "ahb_hsel" In;
  "ahb_hwrite" In;
  "clk" In;
  "err0_valid" In;
  "err1_valid" In;
  "err2_valid" In;
  "err3_valid" In;
  "hclk" In;
  "hresetn" In;
  "ref_valid" In;
  "rst_n" In;
  "scan_en" In;
  "tck" In;
  "tdi" In;
  "tms" In;
  "trst_n" In;
  "ahb_haddr[0]" In;
  "ahb_haddr[1]" In;
  "ahb_haddr[2]" In;
  "ahb_haddr[3]" In;
  "ahb_haddr[4]" In;
  "ahb_haddr[5]" In;
  "ahb_haddr[6]" In;
  "ahb_haddr[7]" In;
  "ahb_haddr[8]" In;
  "ahb_haddr[9]" In;
  "ahb_haddr[10]" In;
  "ahb_haddr[11]" In;
  "ahb_hsize[0]" In;
  "ahb_hsize[1]" In;
  "ahb_hsize[2]" In;
  "ahb_htrans[0]" In;
  "ahb_htrans[1]" In;
  "ahb_hwdata[0]" In;
  "ahb_hwdata[1]" In;
  "ahb_hwdata[2]" In;
  "ahb_hwdata[3]" In;
  "ahb_hwdata[4]" In;
  "ahb_hwdata[5]" In;
  "ahb_hwdata[6]" In;
  "ahb_hwdata[7]" In;
  "ahb_hwdata[8]" In;
  "ahb_hwdata[9]" In;
  "ahb_hwdata[10]" In;
  "ahb_hwdata[11]" In;
  "ahb_hwdata[12]" In;
  "ahb_hwdata[13]" In;
  "ahb_hwdata[14]" In;
  "ahb_hwdata[15]" In;
  "ahb_hwdata[16]" In;
  "ahb_hwdata[17]" In;
  "ahb_hwdata[18]" In;
  "ahb_hwdata[19]" In;
  "ahb_hwdata[20]" In;
  "ahb_hwdata[21]" In;
  "ahb_hwdata[22]" In;
  "ahb_hwdata[23]" In;
  "ahb_hwdata[24]" In;
  "ahb_hwdata[25]" In;
  "ahb_hwdata[26]" In;
  "ahb_hwdata[27]" In;
  "ahb_hwdata[28]" In;
  "ahb_hwdata[29]" In;
  "ahb_hwdata[30]" In;
  "ahb_hwdata[31]" In;
  "err0_i[0]" In;
  "err0_i[1]" In;
  "err0_i[2]" In;
  "err0_i[3]" In;
  "err0_i[4]" In;
  "err0_i[5]" In;
  "err0_i[6]" In;
  "err0_i[7]" In;
  "err0_i[8]" In;
  "err0_i[9]" In;
  "err0_i[10]" In;
  "err0_i[11]" In;
  "err0_q[0]" In;
  "err0_q[1]" In;
  "err0_q[2]" In;
  "err0_q[3]" In;
  "err0_q[4]" In;
  "err0_q[5]" In;
  "err0_q[6]" In;
  "err0_q[7]" In;
  "err0_q[8]" In;
  "err0_q[9]" In;
  "err0_q[10]" In;
  "err0_q[11]" In;
  "err0_subband[0]" In;
  "err0_subband[1]" In;
  "err0_subband[2]" In;
  "err0_subband[3]" In;
  "err0_subband[4]" In;
  "err1_i[0]" In;
  "err1_i[1]" In;
  "err1_i[2]" In;
  "err1_i[3]" In;
  "err1_i[4]" In;
  "err1_i[5]" In;
  "err1_i[6]" In;
  "err1_i[7]" In;
  "err1_i[8]" In;
  "err1_i[9]" In;
  "err1_i[10]" In;
  "err1_i[11]" In;
  "err1_q[0]" In;
  "err1_q[1]" In;
  "err1_q[2]" In;
  "err1_q[3]" In;
  "err1_q[4]" In;
  "err1_q[5]" In;
  "err1_q[6]" In;
  "err1_q[7]" In;
  "err1_q[8]" In;
  "err1_q[9]" In;
  "err1_q[10]" In;
  "err1_q[11]" In;
  "err1_subband[0]" In;
  "err1_subband[1]" In;
  "err1_subband[2]" In;
  "err1_subband[3]" In;
  "err1_subband[4]" In;
  "err2_i[0]" In;
  "err2_i[1]" In;
  "err2_i[2]" In;
  "err2_i[3]" In;
  "err2_i[4]" In;
  "err2_i[5]" In;
  "err2_i[6]" In;
  "err2_i[7]" In;
  "err2_i[8]" In;
  "err2_i[9]" In;
  "err2_i[10]" In;
  "err2_i[11]" In;
  "err2_q[0]" In;
  "err2_q[1]" In;
  "err2_q[2]" In;
  "err2_q[3]" In;
  "err2_q[4]" In;
  "err2_q[5]" In;
  "err2_q[6]" In;
  "err2_q[7]" In;
  "err2_q[8]" In;
  "err2_q[9]" In;
  "err2_q[10]" In;
  "err2_q[11]" In;
  "err2_subband[0]" In;
  "err2_subband[1]" In;
  "err2_subband[2]" In;
  "err2_subband[3]" In;
  "err2_subband[4]" In;
  "err3_i[0]" In;
  "err3_i[1]" In;
  "err3_i[2]" In;
  "err3_i[3]" In;
  "err3_i[4]" In;
  "err3_i[5]" In;
  "err3_i[6]" In;
  "err3_i[7]" In;
  "err3_i[8]" In;
  "err3_i[9]" In;
  "err3_i[10]" In;
  "err3_i[11]" In;
  "err3_q[0]" In;
  "err3_q[1]" In;
  "err3_q[2]" In;
  "err3_q[3]" In;
  "err3_q[4]" In;
  "err3_q[5]" In;
  "err3_q[6]" In;
  "err3_q[7]" In;
  "err3_q[8]" In;
  "err3_q[9]" In;
  "err3_q[10]" In;
  "err3_q[11]" In;
  "err3_subband[0]" In;
  "err3_subband[1]" In;
  "err3_subband[2]" In;
  "err3_subband[3]" In;
  "err3_subband[4]" In;
  "ref_data[0]" In;
  "ref_data[1]" In;
  "ref_data[2]" In;
  "ref_data[3]" In;
  "ref_data[4]" In;
  "ref_data[5]" In;
  "ref_data[6]" In;
  "ref_data[7]" In;
  "ref_data[8]" In;
  "ref_data[9]" In;
  "ref_data[10]" In;
  "ref_data[11]" In;
  "ref_data[12]" In;
  "ref_data[13]" In;
  "ref_data[14]" In;
  "ref_data[15]" In;
  "ref_data[16]" In;
  "ref_data[17]" In;
  "ref_data[18]" In;
  "ref_data[19]" In;
  "ref_data[20]" In;
  "ref_data[21]" In;
  "ref_data[22]" In;
  "ref_data[23]" In;
  "ref_data[24]" In;
  "ref_data[25]" In;
  "ref_data[26]" In;
  "ref_data[27]" In;
  "ref_data[28]" In;
  "ref_data[29]" In;
  "ref_data[30]" In;
  "ref_data[31]" In;
  "ref_data[32]" In;
  "ref_data[33]" In;
  "ref_data[34]" In;
  "ref_data[35]" In;
  "ref_data[36]" In;
  "ref_data[37]" In;
  "ref_data[38]" In;
  "ref_data[39]" In;
  "ref_data[40]" In;
  "ref_data[41]" In;
  "ref_data[42]" In;
  "ref_data[43]" In;
  "ref_data[44]" In;
  "ref_data[45]" In;
  "ref_data[46]" In;
  "ref_data[47]" In;
  "scan_in[0]" In;
  "scan_in[1]" In;
  "scan_in[2]" In;
  "scan_in[3]" In;
  "scan_in[4]" In;
  "scan_in[5]" In;
  "scan_in[6]" In;
  "scan_in[7]" In;
  "scan_in[8]" In;
  "scan_in[9]" In;
  "scan_in[10]" In;
  "scan_in[11]" In;
  "scan_in[12]" In;
  "scan_in[13]" In;
  "scan_in[14]" In;
  "scan_in[15]" In;
  "ahb_hreadyout" Out;
  "ahb_hresp" Out;
  "coef0_valid" Out;
  "coef1_valid" Out;
  "coef2_valid" Out;
  "coef3_valid" Out;
  "err0_ready" Out;
  "err1_ready" Out;
  "err2_ready" Out;
  "err3_ready" Out;
  "tdo" Out;
  "ahb_hrdata[0]" Out;
  "ahb_hrdata[1]" Out;
  "ahb_hrdata[2]" Out;
  "ahb_hrdata[3]" Out;
  "ahb_hrdata[4]" Out;
  "ahb_hrdata[5]" Out;
  "ahb_hrdata[6]" Out;
  "ahb_hrdata[7]" Out;
  "ahb_hrdata[8]" Out;
  "ahb_hrdata[9]" Out;
  "ahb_hrdata[10]" Out;
  "ahb_hrdata[11]" Out;
  "ahb_hrdata[12]" Out;
  "ahb_hrdata[13]" Out;
  "ahb_hrdata[14]" Out;
  "ahb_hrdata[15]" Out;
  "ahb_hrdata[16]" Out;
  "ahb_hrdata[17]" Out;
  "ahb_hrdata[18]" Out;
  "ahb_hrdata[19]" Out;
  "ahb_hrdata[20]" Out;
  "ahb_hrdata[21]" Out;
  "ahb_hrdata[22]" Out;
  "ahb_hrdata[23]" Out;
  "ahb_hrdata[24]" Out;
  "ahb_hrdata[25]" Out;
  "ahb_hrdata[26]" Out;
  "ahb_hrdata[27]" Out;
  "ahb_hrdata[28]" Out;
  "ahb_hrdata[29]" Out;
  "ahb_hrdata[30]" Out;
  "ahb_hrdata[31]" Out;
  "coef0_addr[0]" Out;
  "coef0_addr[1]" Out;
  "coef0_addr[2]" Out;
  "coef0_addr[3]" Out;
  "coef0_addr[4]" Out;
  "coef0_addr[5]" Out;
  "coef0_addr[6]" Out;
  "coef0_addr[7]" Out;
  "coef0_addr[8]" Out;
  "coef0_addr[9]" Out;
  "coef0_addr[10]" Out;
  "coef0_addr[11]" Out;
  "coef0_addr[12]" Out;
  "coef0_addr[13]" Out;
  "coef0_addr[14]" Out;
  "coef0_addr[15]" Out;
  "coef0_addr[16]" Out;
  "coef0_addr[17]" Out;
  "coef0_data[0]" Out;
  "coef0_data[1]" Out;
  "coef0_data[2]" Out;
  "coef0_data[3]" Out;
  "coef0_data[4]" Out;
  "coef0_data[5]" Out;
  "coef0_data[6]" Out;
  "coef0_data[7]" Out;
  "coef0_data[8]" Out;
  "coef0_data[9]" Out;
  "coef0_data[10]" Out;
  "coef0_data[11]" Out;
  "coef0_data[12]" Out;
  "coef0_data[13]" Out;
  "coef0_data[14]" Out;
  "coef0_data[15]" Out;
  "coef0_data[16]" Out;
  "coef0_data[17]" Out;
  "coef0_data[18]" Out;
  "coef0_data[19]" Out;
  "coef0_data[20]" Out;
  "coef0_data[21]" Out;
  "coef0_data[22]" Out;
  "coef0_data[23]" Out;
  "coef0_data[24]" Out;
  "coef0_data[25]" Out;
  "coef0_data[26]" Out;
  "coef0_data[27]" Out;
  "coef0_data[28]" Out;
  "coef0_data[29]" Out;
  "coef0_data[30]" Out;
  "coef0_data[31]" Out;
  "coef0_data[32]" Out;
  "coef0_data[33]" Out;
  "coef0_data[34]" Out;
  "coef0_data[35]" Out;
  "coef0_data[36]" Out;
  "coef0_data[37]" Out;
  "coef0_data[38]" Out;
  "coef0_data[39]" Out;
  "coef0_data[40]" Out;
  "coef0_data[41]" Out;
  "coef0_data[42]" Out;
  "coef0_data[43]" Out;
  "coef0_data[44]" Out;
  "coef0_data[45]" Out;
  "coef0_data[46]" Out;
  "coef0_data[47]" Out;
  "coef0_data[48]" Out;
  "coef0_data[49]" Out;
  "coef0_data[50]" Out;
  "coef0_data[51]" Out;
  "coef0_data[52]" Out;
  "coef0_data[53]" Out;
  "coef0_data[54]" Out;
  "coef0_data[55]" Out;
  "coef0_data[56]" Out;
  "coef0_data[57]" Out;
  "coef0_data[58]" Out;
  "coef0_data[59]" Out;
  "coef0_data[60]" Out;
  "coef0_data[61]" Out;
  "coef0_data[62]" Out;
  "coef0_data[63]" Out;
  "coef1_addr[0]" Out;
  "coef1_addr[1]" Out;
  "coef1_addr[2]" Out;
  "coef1_addr[3]" Out;
  "coef1_addr[4]" Out;
  "coef1_addr[5]" Out;
  "coef1_addr[6]" Out;
  "coef1_addr[7]" Out;
  "coef1_addr[8]" Out;
  "coef1_addr[9]" Out;
  "coef1_addr[10]" Out;
  "coef1_addr[11]" Out;
  "coef1_addr[12]" Out;
  "coef1_addr[13]" Out;
  "coef1_addr[14]" Out;
  "coef1_addr[15]" Out;
  "coef1_addr[16]" Out;
  "coef1_addr[17]" Out;
  "coef1_data[0]" Out;
  "coef1_data[1]" Out;
  "coef1_data[2]" Out;
  "coef1_data[3]" Out;
  "coef1_data[4]" Out;
  "coef1_data[5]" Out;
  "coef1_data[6]" Out;
  "coef1_data[7]" Out;
  "coef1_data[8]" Out;
  "coef1_data[9]" Out;
  "coef1_data[10]" Out;
  "coef1_data[11]" Out;
  "coef1_data[12]" Out;
  "coef1_data[13]" Out;
  "coef1_data[14]" Out;
  "coef1_data[15]" Out;
  "coef1_data[16]" Out;
  "coef1_data[17]" Out;
  "coef1_data[18]" Out;
  "coef1_data[19]" Out;
  "coef1_data[20]" Out;
  "coef1_data[21]" Out;
  "coef1_data[22]" Out;
  "coef1_data[23]" Out;
  "coef1_data[24]" Out;
  "coef1_data[25]" Out;
  "coef1_data[26]" Out;
  "coef1_data[27]" Out;
  "coef1_data[28]" Out;
  "coef1_data[29]" Out;
  "coef1_data[30]" Out;
  "coef1_data[31]" Out;
  "coef1_data[32]" Out;
  "coef1_data[33]" Out;
  "coef1_data[34]" Out;
  "coef1_data[35]" Out;
  "coef1_data[36]" Out;
  "coef1_data[37]" Out;
  "coef1_data[38]" Out;
  "coef1_data[39]" Out;
  "coef1_data[40]" Out;
  "coef1_data[41]" Out;
  "coef1_data[42]" Out;
  "coef1_data[43]" Out;
  "coef1_data[44]" Out;
  "coef1_data[45]" Out;
  "coef1_data[46]" Out;
  "coef1_data[47]" Out;
  "coef1_data[48]" Out;
  "coef1_data[49]" Out;
  "coef1_data[50]" Out;
  "coef1_data[51]" Out;
  "coef1_data[52]" Out;
  "coef1_data[53]" Out;
  "coef1_data[54]" Out;
  "coef1_data[55]" Out;
  "coef1_data[56]" Out;
  "coef1_data[57]" Out;
  "coef1_data[58]" Out;
  "coef1_data[59]" Out;
  "coef1_data[60]" Out;
  "coef1_data[61]" Out;
  "coef1_data[62]" Out;
  "coef1_data[63]" Out;
  "coef2_addr[0]" Out;
  "coef2_addr[1]" Out;
  "coef2_addr[2]" Out;
  "coef2_addr[3]" Out;
  "coef2_addr[4]" Out;
  "coef2_addr[5]" Out;
  "coef2_addr[6]" Out;
  "coef2_addr[7]" Out;
  "coef2_addr[8]" Out;
  "coef2_addr[9]" Out;
  "coef2_addr[10]" Out;
  "coef2_addr[11]" Out;
  "coef2_addr[12]" Out;
  "coef2_addr[13]" Out;
  "coef2_addr[14]" Out;
  "coef2_addr[15]" Out;
  "coef2_addr[16]" Out;
  "coef2_addr[17]" Out;
  "coef2_data[0]" Out;
  "coef2_data[1]" Out;
  "coef2_data[2]" Out;
  "coef2_data[3]" Out;
  "coef2_data[4]" Out;
  "coef2_data[5]" Out;
  "coef2_data[6]" Out;
  "coef2_data[7]" Out;
  "coef2_data[8]" Out;
  "coef2_data[9]" Out;
  "coef2_data[10]" Out;
  "coef2_data[11]" Out;
  "coef2_data[12]" Out;
  "coef2_data[13]" Out;
  "coef2_data[14]" Out;
  "coef2_data[15]" Out;
  "coef2_data[16]" Out;
  "coef2_data[17]" Out;
  "coef2_data[18]" Out;
  "coef2_data[19]" Out;
  "coef2_data[20]" Out;
  "coef2_data[21]" Out;
  "coef2_data[22]" Out;
  "coef2_data[23]" Out;
  "coef2_data[24]" Out;
  "coef2_data[25]" Out;
  "coef2_data[26]" Out;
  "coef2_data[27]" Out;
  "coef2_data[28]" Out;
  "coef2_data[29]" Out;
  "coef2_data[30]" Out;
  "coef2_data[31]" Out;
  "coef2_data[32]" Out;
  "coef2_data[33]" Out;
  "coef2_data[34]" Out;
  "coef2_data[35]" Out;
  "coef2_data[36]" Out;
  "coef2_data[37]" Out;
  "coef2_data[38]" Out;
  "coef2_data[39]" Out;
  "coef2_data[40]" Out;
  "coef2_data[41]" Out;
  "coef2_data[42]" Out;
  "coef2_data[43]" Out;
  "coef2_data[44]" Out;
  "coef2_data[45]" Out;
  "coef2_data[46]" Out;
  "coef2_data[47]" Out;
  "coef2_data[48]" Out;
  "coef2_data[49]" Out;
  "coef2_data[50]" Out;
  "coef2_data[51]" Out;
  "coef2_data[52]" Out;
  "coef2_data[53]" Out;
  "coef2_data[54]" Out;
  "coef2_data[55]" Out;
  "coef2_data[56]" Out;
  "coef2_data[57]" Out;
  "coef2_data[58]" Out;
  "coef2_data[59]" Out;
  "coef2_data[60]" Out;
  "coef2_data[61]" Out;
  "coef2_data[62]" Out;
  "coef2_data[63]" Out;
  "coef3_addr[0]" Out;
  "coef3_addr[1]" Out;
  "coef3_addr[2]" Out;
  "coef3_addr[3]" Out;
  "coef3_addr[4]" Out;
  "coef3_addr[5]" Out;
  "coef3_addr[6]" Out;
  "coef3_addr[7]" Out;
  "coef3_addr[8]" Out;
  "coef3_addr[9]" Out;
  "coef3_addr[10]" Out;
  "coef3_addr[11]" Out;
  "coef3_addr[12]" Out;
  "coef3_addr[13]" Out;
  "coef3_addr[14]" Out;
  "coef3_addr[15]" Out;
  "coef3_addr[16]" Out;
  "coef3_addr[17]" Out;
  "coef3_data[0]" Out;
  "coef3_data[1]" Out;
  "coef3_data[2]" Out;
  "coef3_data[3]" Out;
  "coef3_data[4]" Out;
  "coef3_data[5]" Out;
  "coef3_data[6]" Out;
  "coef3_data[7]" Out;
  "coef3_data[8]" Out;
  "coef3_data[9]" Out;
  "coef3_data[10]" Out;
  "coef3_data[11]" Out;
  "coef3_data[12]" Out;
  "coef3_data[13]" Out;
  "coef3_data[14]" Out;
  "coef3_data[15]" Out;
  "coef3_data[16]" Out;
  "coef3_data[17]" Out;
  "coef3_data[18]" Out;
  "coef3_data[19]" Out;
  "coef3_data[20]" Out;
  "coef3_data[21]" Out;
  "coef3_data[22]" Out;
  "coef3_data[23]" Out;
  "coef3_data[24]" Out;
  "coef3_data[25]" Out;
  "coef3_data[26]" Out;
  "coef3_data[27]" Out;
  "coef3_data[28]" Out;
  "coef3_data[29]" Out;
  "coef3_data[30]" Out;
  "coef3_data[31]" Out;
  "coef3_data[32]" Out;
  "coef3_data[33]" Out;
  "coef3_data[34]" Out;
  "coef3_data[35]" Out;
  "coef3_data[36]" Out;
  "coef3_data[37]" Out;
  "coef3_data[38]" Out;
  "coef3_data[39]" Out;
  "coef3_data[40]" Out;
  "coef3_data[41]" Out;
  "coef3_data[42]" Out;
  "coef3_data[43]" Out;
  "coef3_data[44]" Out;
  "coef3_data[45]" Out;
  "coef3_data[46]" Out;
  "coef3_data[47]" Out;
  "coef3_data[48]" Out;
  "coef3_data[49]" Out;
  "coef3_data[50]" Out;
  "coef3_data[51]" Out;
  "coef3_data[52]" Out;
  "coef3_data[53]" Out;
  "coef3_data[54]" Out;
  "coef3_data[55]" Out;
  "coef3_data[56]" Out;
  "coef3_data[57]" Out;
  "coef3_data[58]" Out;
  "coef3_data[59]" Out;
  "coef3_data[60]" Out;
  "coef3_data[61]" Out;
  "coef3_data[62]" Out;
  "coef3_data[63]" Out;
  "scan_out[0]" Out;
  "scan_out[1]" Out;
  "scan_out[2]" Out;
  "scan_out[3]" Out;
  "scan_out[4]" Out;
  "scan_out[5]" Out;
  "scan_out[6]" Out;
  "scan_out[7]" Out;
  "scan_out[8]" Out;
  "scan_out[9]" Out;
  "scan_out[10]" Out;
  "scan_out[11]" Out;
  "scan_out[12]" Out;
  "scan_out[13]" Out;
  "scan_out[14]" Out;
  "scan_out[15]" Out;
}

SignalGroups {
  "all_inputs" = '"ahb_hready" + "ahb_hsel" + "ahb_hwrite" + "clk" + "err0_valid" + "err1_valid" + "err2_valid" + "err3_valid" + "hclk" + "hresetn" + "ref_valid" + "rst_n" + "scan_en" + "tck" + "tdi" + "tms" + "trst_n" + "ahb_haddr[0]" + "ahb_haddr[1]" + "ahb_haddr[2]" + "ahb_haddr[3]" + "ahb_haddr[4]" + "ahb_haddr[5]" + "ahb_haddr[6]" + "ahb_haddr[7]" + "ahb_haddr[8]" + "ahb_haddr[9]" + "ahb_haddr[10]" + "ahb_haddr[11]" + "ahb_hsize[0]" + "ahb_hsize[1]" + "ahb_hsize[2]" + "ahb_htrans[0]" + "ahb_htrans[1]" + "ahb_hwdata[0]" + "ahb_hwdata[1]" + "ahb_hwdata[2]" + "ahb_hwdata[3]" + "ahb_hwdata[4]" + "ahb_hwdata[5]" + "ahb_hwdata[6]" + "ahb_hwdata[7]" + "ahb_hwdata[8]" + "ahb_hwdata[9]" + "ahb_hwdata[10]" + "ahb_hwdata[11]" + "ahb_hwdata[12]" + "ahb_hwdata[13]" + "ahb_hwdata[14]" + "ahb_hwdata[15]" + "ahb_hwdata[16]" + "ahb_hwdata[17]" + "ahb_hwdata[18]" + "ahb_hwdata[19]" + "ahb_hwdata[20]" + "ahb_hwdata[21]" + "ahb_hwdata[22]" + "ahb_hwdata[23]" + "ahb_hwdata[24]" + "ahb_hwdata[25]" + "ahb_hwdata[26]" + "ahb_hwdata[27]" + "ahb_hwdata[28]" + "ahb_hwdata[29]" + "ahb_hwdata[30]" + "ahb_hwdata[31]" + "err0_i[0]" + "err0_i[1]" + "err0_i[2]" + "err0_i[3]" + "err0_i[4]" + "err0_i[5]" + "err0_i[6]" + "err0_i[7]" + "err0_i[8]" + "err0_i[9]" + "err0_i[10]" + "err0_i[11]" + "err0_q[0]" + "err0_q[1]" + "err0_q[2]" + "err0_q[3]" + "err0_q[4]" + "err0_q[5]" + "err0_q[6]" + "err0_q[7]" + "err0_q[8]" + "err0_q[9]" + "err0_q[10]" + "err0_q[11]" + "err0_subband[0]" + "err0_subband[1]" + "err0_subband[2]" + "err0_subband[3]" + "err0_subband[4]" + "err1_i[0]" + "err1_i[1]" + "err1_i[2]" + "err1_i[3]" + "err1_i[4]" + "err1_i[5]" + "err1_i[6]" + "err1_i[7]" + "err1_i[8]" + "err1_i[9]" + "err1_i[10]" + "err1_i[11]" + "err1_q[0]" + "err1_q[1]" + "err1_q[2]" + "err1_q[3]" + "err1_q[4]" + "err1_q[5]" + "err1_q[6]" + "err1_q[7]" + "err1_q[8]" + "err1_q[9]" + "err1_q[10]" + "err1_q[11]" + "err1_subband[0]" + "err1_subband[1]" + "err1_subband[2]" + "err1_subband[3]" + "err1_subband[4]" + "err2_i[0]" + "err2_i[1]" + "err2_i[2]" + "err2_i[3]" + "err2_i[4]" + "err2_i[5]" + "err2_i[6]" + "err2_i[7]" + "err2_i[8]" + "err2_i[9]" + "err2_i[10]" + "err2_i[11]" + "err2_q[0]" + "err2_q[1]" + "err2_q[2]" + "err2_q[3]" + "err2_q[4]" + "err2_q[5]" + "err2_q[6]" + "err2_q[7]" + "err2_q[8]" + "err2_q[9]" + "err2_q[10]" + "err2_q[11]" + "err2_subband[0]" + "err2_subband[1]" + "err2_subband[2]" + "err2_subband[3]" + "err2_subband[4]" + "err3_i[0]" + "err3_i[1]" + "err3_i[2]" + "err3_i[3]" + "err3_i[4]" + "err3_i[5]" + "err3_i[6]" + "err3_i[7]" + "err3_i[8]" + "err3_i[9]" + "err3_i[10]" + "err3_i[11]" + "err3_q[0]" + "err3_q[1]" + "err3_q[2]" + "err3_q[3]" + "err3_q[4]" + "err3_q[5]" + "err3_q[6]" + "err3_q[7]" + "err3_q[8]" + "err3_q[9]" + "err3_q[10]" + "err3_q[11]" + "err3_subband[0]" + "err3_subband[1]" + "err3_subband[2]" + "err3_subband[3]" + "err3_subband[4]" + "ref_data[0]" + "ref_data[1]" + "ref_data[2]" + "ref_data[3]" + "ref_data[4]" + "ref_data[5]" + "ref_data[6]" + "ref_data[7]" + "ref_data[8]" + "ref_data[9]" + "ref_data[10]" + "ref_data[11]" + "ref_data[12]" + "ref_data[13]" + "ref_data[14]" + "ref_data[15]" + "ref_data[16]" + "ref_data[17]" + "ref_data[18]" + "ref_data[19]" + "ref_data[20]" + "ref_data[21]" + "ref_data[22]" + "ref_data[23]" + "ref_data[24]" + "ref_data[25]" + "ref_data[26]" + "ref_data[27]" + "ref_data[28]" + "ref_data[29]" + "ref_data[30]" + "ref_data[31]" + "ref_data[32]" + "ref_data[33]" + "ref_data[34]" + "ref_data[35]" + "ref_data[36]" + "ref_data[37]" + "ref_data[38]" + "ref_data[39]" + "ref_data[40]" + "ref_data[41]" + "ref_data[42]" + "ref_data[43]" + "ref_data[44]" + "ref_data[45]" + "ref_data[46]" + "ref_data[47]" + "scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]" + "scan_in[4]" + "scan_in[5]" + "scan_in[6]" + "scan_in[7]" + "scan_in[8]" + "scan_in[9]" + "scan_in[10]" + "scan_in[11]" + "scan_in[12]" + "scan_in[13]" + "scan_in[14]" + "scan_in[15]"';
  "all_outputs" = '"ahb_hreadyout" + "ahb_hresp" + "coef0_valid" + "coef1_valid" + "coef2_valid" + "coef3_valid" + "err0_ready" + "err1_ready" + "err2_ready" + "err3_ready" + "tdo" + "ahb_hrdata[0]" + "ahb_hrdata[1]" + "ahb_hrdata[2]" + "ahb_hrdata[3]" + "ahb_hrdata[4]" + "ahb_hrdata[5]" + "ahb_hrdata[6]" + "ahb_hrdata[7]" + "ahb_hrdata[8]" + "ahb_hrdata[9]" + "ahb_hrdata[10]" + "ahb_hrdata[11]" + "ahb_hrdata[12]" + "ahb_hrdata[13]" + "ahb_hrdata[14]" + "ahb_hrdata[15]" + "ahb_hrdata[16]" + "ahb_hrdata[17]" + "ahb_hrdata[18]" + "ahb_hrdata[19]" + "ahb_hrdata[20]" + "ahb_hrdata[21]" + "ahb_hrdata[22]" + "ahb_hrdata[23]" + "ahb_hrdata[24]" + "ahb_hrdata[25]" + "ahb_hrdata[26]" + "ahb_hrdata[27]" + "ahb_hrdata[28]" + "ahb_hrdata[29]" + "ahb_hrdata[30]" + "ahb_hrdata[31]" + "coef0_addr[0]" + "coef0_addr[1]" + "coef0_addr[2]" + "coef0_addr[3]" + "coef0_addr[4]" + "coef0_addr[5]" + "coef0_addr[6]" + "coef0_addr[7]" + "coef0_addr[8]" + "coef0_addr[9]" + "coef0_addr[10]" + "coef0_addr[11]" + "coef0_addr[12]" + "coef0_addr[13]" + "coef0_addr[14]" + "coef0_addr[15]" + "coef0_addr[16]" + "coef0_addr[17]" + "coef0_data[0]" + "coef0_data[1]" + "coef0_data[2]" + "coef0_data[3]" + "coef0_data[4]" + "coef0_data[5]" + "coef0_data[6]" + "coef0_data[7]" + "coef0_data[8]" + "coef0_data[9]" + "coef0_data[10]" + "coef0_data[11]" + "coef0_data[12]" + "coef0_data[13]" + "coef0_data[14]" + "coef0_data[15]" + "coef0_data[16]" + "coef0_data[17]" + "coef0_data[18]" + "coef0_data[19]" + "coef0_data[20]" + "coef0_data[21]" + "coef0_data[22]" + "coef0_data[23]" + "coef0_data[24]" + "coef0_data[25]" + "coef0_data[26]" + "coef0_data[27]" + "coef0_data[28]" + "coef0_data[29]" + "coef0_data[30]" + "coef0_data[31]" + "coef0_data[32]" + "coef0_data[33]" + "coef0_data[34]" + "coef0_data[35]" + "coef0_data[36]" + "coef0_data[37]" + "coef0_data[38]" + "coef0_data[39]" + "coef0_data[40]" + "coef0_data[41]" + "coef0_data[42]" + "coef0_data[43]" + "coef0_data[44]" + "coef0_data[45]" + "coef0_data[46]" + "coef0_data[47]" + "coef0_data[48]" + "coef0_data[49]" + "coef0_data[50]" + "coef0_data[51]" + "coef0_data[52]" + "coef0_data[53]" + "coef0_data[54]" + "coef0_data[55]" + "coef0_data[56]" + "coef0_data[57]" + "coef0_data[58]" + "coef0_data[59]" + "coef0_data[60]" + "coef0_data[61]" + "coef0_data[62]" + "coef0_data[63]" + "coef1_addr[0]" + "coef1_addr[1]" + "coef1_addr[2]" + "coef1_addr[3]" + "coef1_addr[4]" + "coef1_addr[5]" + "coef1_addr[6]" + "coef1_addr[7]" + "coef1_addr[8]" + "coef1_addr[9]" + "coef1_addr[10]" + "coef1_addr[11]" + "coef1_addr[12]" + "coef1_addr[13]" + "coef1_addr[14]" + "coef1_addr[15]" + "coef1_addr[16]" + "coef1_addr[17]" + "coef1_data[0]" + "coef1_data[1]" + "coef1_data[2]" + "coef1_data[3]" + "coef1_data[4]" + "coef1_data[5]" + "coef1_data[6]" + "coef1_data[7]" + "coef1_data[8]" + "coef1_data[9]" + "coef1_data[10]" + "coef1_data[11]" + "coef1_data[12]" + "coef1_data[13]" + "coef1_data[14]" + "coef1_data[15]" + "coef1_data[16]" + "coef1_data[17]" + "coef1_data[18]" + "coef1_data[19]" + "coef1_data[20]" + "coef1_data[21]" + "coef1_data[22]" + "coef1_data[23]" + "coef1_data[24]" + "coef1_data[25]" + "coef1_data[26]" + "coef1_data[27]" + "coef1_data[28]" + "coef1_data[29]" + "coef1_data[30]" + "coef1_data[31]" + "coef1_data[32]" + "coef1_data[33]" + "coef1_data[34]" + "coef1_data[35]" + "coef1_data[36]" + "coef1_data[37]" + "coef1_data[38]" + "coef1_data[39]" + "coef1_data[40]" + "coef1_data[41]" + "coef1_data[42]" + "coef1_data[43]" + "coef1_data[44]" + "coef1_data[45]" + "coef1_data[46]" + "coef1_data[47]" + "coef1_data[48]" + "coef1_data[49]" + "coef1_data[50]" + "coef1_data[51]" + "coef1_data[52]" + "coef1_data[53]" + "coef1_data[54]" + "coef1_data[55]" + "coef1_data[56]" + "coef1_data[57]" + "coef1_data[58]" + "coef1_data[59]" + "coef1_data[60]" + "coef1_data[61]" + "coef1_data[62]" + "coef1_data[63]" + "coef2_addr[0]" + "coef2_addr[1]" + "coef2_addr[2]" + "coef2_addr[3]" + "coef2_addr[4]" + "coef2_addr[5]" + "coef2_addr[6]" + "coef2_addr[7]" + "coef2_addr[8]" + "coef2_addr[9]" + "coef2_addr[10]" + "coef2_addr[11]" + "coef2_addr[12]" + "coef2_addr[13]" + "coef2_addr[14]" + "coef2_addr[15]" + "coef2_addr[16]" + "coef2_addr[17]" + "coef2_data[0]" + "coef2_data[1]" + "coef2_data[2]" + "coef2_data[3]" + "coef2_data[4]" + "coef2_data[5]" + "coef2_data[6]" + "coef2_data[7]" + "coef2_data[8]" + "coef2_data[9]" + "coef2_data[10]" + "coef2_data[11]" + "coef2_data[12]" + "coef2_data[13]" + "coef2_data[14]" + "coef2_data[15]" + "coef2_data[16]" + "coef2_data[17]" + "coef2_data[18]" + "coef2_data[19]" + "coef2_data[20]" + "coef2_data[21]" + "coef2_data[22]" + "coef2_data[23]" + "coef2_data[24]" + "coef2_data[25]" + "coef2_data[26]" + "coef2_data[27]" + "coef2_data[28]" + "coef2_data[29]" + "coef2_data[30]" + "coef2_data[31]" + "coef2_data[32]" + "coef2_data[33]" + "coef2_data[34]" + "coef2_data[35]" + "coef2_data[36]" + "coef2_data[37]" + "coef2_data[38]" + "coef2_data[39]" + "coef2_data[40]" + "coef2_data[41]" + "coef2_data[42]" + "coef2_data[43]" + "coef2_data[44]" + "coef2_data[45]" + "coef2_data[46]" + "coef2_data[47]" + "coef2_data[48]" + "coef2_data[49]" + "coef2_data[50]" + "coef2_data[51]" + "coef2_data[52]" + "coef2_data[53]" + "coef2_data[54]" + "coef2_data[55]" + "coef2_data[56]" + "coef2_data[57]" + "coef2_data[58]" + "coef2_data[59]" + "coef2_data[60]" + "coef2_data[61]" + "coef2_data[62]" + "coef2_data[63]" + "coef3_addr[0]" + "coef3_addr[1]" + "coef3_addr[2]" + "coef3_addr[3]" + "coef3_addr[4]" + "coef3_addr[5]" + "coef3_addr[6]" + "coef3_addr[7]" + "coef3_addr[8]" + "coef3_addr[9]" + "coef3_addr[10]" + "coef3_addr[11]" + "coef3_addr[12]" + "coef3_addr[13]" + "coef3_addr[14]" + "coef3_addr[15]" + "coef3_addr[16]" + "coef3_addr[17]" + "coef3_data[0]" + "coef3_data[1]" + "coef3_data[2]" + "coef3_data[3]" + "coef3_data[4]" + "coef3_data[5]" + "coef3_data[6]" + "coef3_data[7]" + "coef3_data[8]" + "coef3_data[9]" + "coef3_data[10]" + "coef3_data[11]" + "coef3_data[12]" + "coef3_data[13]" + "coef3_data[14]" + "coef3_data[15]" + "coef3_data[16]" + "coef3_data[17]" + "coef3_data[18]" + "coef3_data[19]" + "coef3_data[20]" + "coef3_data[21]" + "coef3_data[22]" + "coef3_data[23]" + "coef3_data[24]" + "coef3_data[25]" + "coef3_data[26]" + "coef3_data[27]" + "coef3_data[28]" + "coef3_data[29]" + "coef3_data[30]" + "coef3_data[31]" + "coef3_data[32]" + "coef3_data[33]" + "coef3_data[34]" + "coef3_data[35]" + "coef3_data[36]" + "coef3_data[37]" + "coef3_data[38]" + "coef3_data[39]" + "coef3_data[40]" + "coef3_data[41]" + "coef3_data[42]" + "coef3_data[43]" + "coef3_data[44]" + "coef3_data[45]" + "coef3_data[46]" + "coef3_data[47]" + "coef3_data[48]" + "coef3_data[49]" + "coef3_data[50]" + "coef3_data[51]" + "coef3_data[52]" + "coef3_data[53]" + "coef3_data[54]" + "coef3_data[55]" + "coef3_data[56]" + "coef3_data[57]" + "coef3_data[58]" + "coef3_data[59]" + "coef3_data[60]" + "coef3_data[61]" + "coef3_data[62]" + "coef3_data[63]" + "scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]" + "scan_out[4]" + "scan_out[5]" + "scan_out[6]" + "scan_out[7]" + "scan_out[8]" + "scan_out[9]" + "scan_out[10]" + "scan_out[11]" + "scan_out[12]" + "scan_out[13]" + "scan_out[14]" + "scan_out[15]"';
}

Timing {
  WaveformTable "tap" {
    Period '51.2708ns';
    Waveforms {
      "all_inputs" { 01N { '0ns' D/U/N; } }
      "all_outputs" { LHX { '0ns' X; '21.6354ns' L/H/X; } }
      "tck" { P { '0ns' D; '29.2976ns' U; } }
      "clk" { P { '0ns' D; '3.6622ns' U; '7.3234ns' D; '10.9866ns' U; '14.6478ns' D; '18.311ns' U; '21.9722ns' D; '25.6354ns' U; '29.2966ns' D; '32.9598ns' U; '36.621ns' D; '40.2842ns' U; '43.9454ns' D; '47.6086ns' U; '51.2698ns' D; } }
      "hclk" { P { '0ns' D; '1.8311ns' U; '5.4923ns' D; '9.1555ns' U; '12.8167ns' D; '16.4799ns' U; '20.1411ns' D; '23.8043ns' U; '27.4655ns' D; '31.1287ns' U; '34.7899ns' D; '38.4531ns' U; '42.1143ns' D; '45.7775ns' U; '49.4387ns' D; } }
    }
  }
}

PatternBurst "burst" { PatList { "bist_pass"; } }

PatternExec { PatternBurst "burst"; }

Pattern "bist_pass" {
  Ann {* pattern tap_bist_pass *}
    W "tap";
    C { "all_inputs" = NNN0NNNN01N100001NNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNNN0000000000000000; "all_outputs" = XXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXXX; "tck" = P; "clk" = P; "hclk" = P; }
    V { "trst_n" = 0; "rst_n" = 0; "hresetn" = 0; "tms" = 1; "tdi" = 0; "tdo" = L; }
    V { "tdo" = L; }
    V { "tdo" = L; }
    V { "trst_n" = 1; "rst_n" = 1; "hresetn" = 1; "tdo" = L; }
    V { "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    V { "tms" = 1; "tdo" = L; }
    V { "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    V { "tdo" = L; }
    V { "tdo" = H; }
    V { "tdo" = L; }
    V { "tdo" = H; }
    V { "tms" = 1; "tdi" = 1; "tdo" = L; }
    V { "tdi" = 0; "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    V { "tms" = 1; "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    V { "tdo" = L; }
    V { "tdi" = 1; "tdo" = L; }
    V { "tdi" = 0; "tdo" = L; }
    Loop 15 { V { "tdo" = L; } }
    V { "tms" = 1; "tdo" = L; }
    V { "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    Loop 371 { V { "tdo" = L; } }
    V { "tms" = 1; "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
    V { "tdo" = L; }
    V { "tdo" = H; }
    V { "tdo" = H; }
    Loop 15 { V { "tdo" = L; } }
    V { "tms" = 1; "tdo" = L; }
    V { "tdo" = L; }
    V { "tms" = 0; "tdo" = L; }
}
