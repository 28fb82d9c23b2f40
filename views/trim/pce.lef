# make views-trim: write_abstract_lef -bloat_occupied_layers on the routed database
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pce
  FOREIGN pce 0 0 ;
  CLASS BLOCK ;
  SIZE 2476.8 BY 1432.62 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1501.29 0 1501.59 0.8 ;
    END
  END clk_core
  PIN clk_csr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1493.61 0 1493.91 0.8 ;
    END
  END clk_csr
  PIN csr_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.93 0 1210.23 0.8 ;
    END
  END csr_ack
  PIN csr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  820.65 0 820.95 0.8 ;
    END
  END csr_addr[0]
  PIN csr_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.77 0 902.07 0.8 ;
    END
  END csr_addr[10]
  PIN csr_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  909.93 0 910.23 0.8 ;
    END
  END csr_addr[11]
  PIN csr_addr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.09 0 918.39 0.8 ;
    END
  END csr_addr[12]
  PIN csr_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  926.25 0 926.55 0.8 ;
    END
  END csr_addr[13]
  PIN csr_addr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.93 0 934.23 0.8 ;
    END
  END csr_addr[14]
  PIN csr_addr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  942.09 0 942.39 0.8 ;
    END
  END csr_addr[15]
  PIN csr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  828.81 0 829.11 0.8 ;
    END
  END csr_addr[1]
  PIN csr_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.97 0 837.27 0.8 ;
    END
  END csr_addr[2]
  PIN csr_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  845.13 0 845.43 0.8 ;
    END
  END csr_addr[3]
  PIN csr_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  853.29 0 853.59 0.8 ;
    END
  END csr_addr[4]
  PIN csr_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  860.97 0 861.27 0.8 ;
    END
  END csr_addr[5]
  PIN csr_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  869.13 0 869.43 0.8 ;
    END
  END csr_addr[6]
  PIN csr_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  877.29 0 877.59 0.8 ;
    END
  END csr_addr[7]
  PIN csr_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  885.45 0 885.75 0.8 ;
    END
  END csr_addr[8]
  PIN csr_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.61 0 893.91 0.8 ;
    END
  END csr_addr[9]
  PIN csr_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1217.61 0 1217.91 0.8 ;
    END
  END csr_error
  PIN csr_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.77 0 1226.07 0.8 ;
    END
  END csr_rdata[0]
  PIN csr_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1306.89 0 1307.19 0.8 ;
    END
  END csr_rdata[10]
  PIN csr_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1315.05 0 1315.35 0.8 ;
    END
  END csr_rdata[11]
  PIN csr_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1323.21 0 1323.51 0.8 ;
    END
  END csr_rdata[12]
  PIN csr_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1331.37 0 1331.67 0.8 ;
    END
  END csr_rdata[13]
  PIN csr_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1339.53 0 1339.83 0.8 ;
    END
  END csr_rdata[14]
  PIN csr_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1347.69 0 1347.99 0.8 ;
    END
  END csr_rdata[15]
  PIN csr_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1355.85 0 1356.15 0.8 ;
    END
  END csr_rdata[16]
  PIN csr_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1363.53 0 1363.83 0.8 ;
    END
  END csr_rdata[17]
  PIN csr_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1371.69 0 1371.99 0.8 ;
    END
  END csr_rdata[18]
  PIN csr_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1379.85 0 1380.15 0.8 ;
    END
  END csr_rdata[19]
  PIN csr_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1233.93 0 1234.23 0.8 ;
    END
  END csr_rdata[1]
  PIN csr_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1388.01 0 1388.31 0.8 ;
    END
  END csr_rdata[20]
  PIN csr_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1396.17 0 1396.47 0.8 ;
    END
  END csr_rdata[21]
  PIN csr_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1404.33 0 1404.63 0.8 ;
    END
  END csr_rdata[22]
  PIN csr_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1412.49 0 1412.79 0.8 ;
    END
  END csr_rdata[23]
  PIN csr_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1420.65 0 1420.95 0.8 ;
    END
  END csr_rdata[24]
  PIN csr_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1428.33 0 1428.63 0.8 ;
    END
  END csr_rdata[25]
  PIN csr_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1436.49 0 1436.79 0.8 ;
    END
  END csr_rdata[26]
  PIN csr_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1444.65 0 1444.95 0.8 ;
    END
  END csr_rdata[27]
  PIN csr_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1452.81 0 1453.11 0.8 ;
    END
  END csr_rdata[28]
  PIN csr_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1460.97 0 1461.27 0.8 ;
    END
  END csr_rdata[29]
  PIN csr_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1242.09 0 1242.39 0.8 ;
    END
  END csr_rdata[2]
  PIN csr_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.13 0 1469.43 0.8 ;
    END
  END csr_rdata[30]
  PIN csr_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1477.29 0 1477.59 0.8 ;
    END
  END csr_rdata[31]
  PIN csr_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1250.25 0 1250.55 0.8 ;
    END
  END csr_rdata[3]
  PIN csr_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1258.41 0 1258.71 0.8 ;
    END
  END csr_rdata[4]
  PIN csr_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1266.57 0 1266.87 0.8 ;
    END
  END csr_rdata[5]
  PIN csr_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1274.73 0 1275.03 0.8 ;
    END
  END csr_rdata[6]
  PIN csr_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1282.89 0 1283.19 0.8 ;
    END
  END csr_rdata[7]
  PIN csr_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1290.57 0 1290.87 0.8 ;
    END
  END csr_rdata[8]
  PIN csr_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1298.73 0 1299.03 0.8 ;
    END
  END csr_rdata[9]
  PIN csr_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  804.33 0 804.63 0.8 ;
    END
  END csr_req
  PIN csr_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  950.25 0 950.55 0.8 ;
    END
  END csr_wdata[0]
  PIN csr_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1031.37 0 1031.67 0.8 ;
    END
  END csr_wdata[10]
  PIN csr_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1039.53 0 1039.83 0.8 ;
    END
  END csr_wdata[11]
  PIN csr_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.69 0 1047.99 0.8 ;
    END
  END csr_wdata[12]
  PIN csr_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1055.85 0 1056.15 0.8 ;
    END
  END csr_wdata[13]
  PIN csr_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.01 0 1064.31 0.8 ;
    END
  END csr_wdata[14]
  PIN csr_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1072.17 0 1072.47 0.8 ;
    END
  END csr_wdata[15]
  PIN csr_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1079.85 0 1080.15 0.8 ;
    END
  END csr_wdata[16]
  PIN csr_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1088.01 0 1088.31 0.8 ;
    END
  END csr_wdata[17]
  PIN csr_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1096.17 0 1096.47 0.8 ;
    END
  END csr_wdata[18]
  PIN csr_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1104.33 0 1104.63 0.8 ;
    END
  END csr_wdata[19]
  PIN csr_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  958.41 0 958.71 0.8 ;
    END
  END csr_wdata[1]
  PIN csr_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1112.49 0 1112.79 0.8 ;
    END
  END csr_wdata[20]
  PIN csr_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1120.65 0 1120.95 0.8 ;
    END
  END csr_wdata[21]
  PIN csr_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1128.81 0 1129.11 0.8 ;
    END
  END csr_wdata[22]
  PIN csr_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1136.97 0 1137.27 0.8 ;
    END
  END csr_wdata[23]
  PIN csr_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1144.65 0 1144.95 0.8 ;
    END
  END csr_wdata[24]
  PIN csr_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1152.81 0 1153.11 0.8 ;
    END
  END csr_wdata[25]
  PIN csr_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1160.97 0 1161.27 0.8 ;
    END
  END csr_wdata[26]
  PIN csr_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1169.13 0 1169.43 0.8 ;
    END
  END csr_wdata[27]
  PIN csr_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.29 0 1177.59 0.8 ;
    END
  END csr_wdata[28]
  PIN csr_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1185.45 0 1185.75 0.8 ;
    END
  END csr_wdata[29]
  PIN csr_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  966.57 0 966.87 0.8 ;
    END
  END csr_wdata[2]
  PIN csr_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1193.61 0 1193.91 0.8 ;
    END
  END csr_wdata[30]
  PIN csr_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1201.77 0 1202.07 0.8 ;
    END
  END csr_wdata[31]
  PIN csr_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  974.73 0 975.03 0.8 ;
    END
  END csr_wdata[3]
  PIN csr_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  982.89 0 983.19 0.8 ;
    END
  END csr_wdata[4]
  PIN csr_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  991.05 0 991.35 0.8 ;
    END
  END csr_wdata[5]
  PIN csr_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.21 0 999.51 0.8 ;
    END
  END csr_wdata[6]
  PIN csr_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1006.89 0 1007.19 0.8 ;
    END
  END csr_wdata[7]
  PIN csr_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.05 0 1015.35 0.8 ;
    END
  END csr_wdata[8]
  PIN csr_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1023.21 0 1023.51 0.8 ;
    END
  END csr_wdata[9]
  PIN csr_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  812.49 0 812.79 0.8 ;
    END
  END csr_write
  PIN east_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 259.41 2476.8 259.71 ;
    END
  END east_data[0]
  PIN east_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 387.93 2476.8 388.23 ;
    END
  END east_data[10]
  PIN east_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 400.53 2476.8 400.83 ;
    END
  END east_data[11]
  PIN east_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 413.55 2476.8 413.85 ;
    END
  END east_data[12]
  PIN east_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 426.15 2476.8 426.45 ;
    END
  END east_data[13]
  PIN east_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 439.17 2476.8 439.47 ;
    END
  END east_data[14]
  PIN east_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 451.77 2476.8 452.07 ;
    END
  END east_data[15]
  PIN east_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 464.79 2476.8 465.09 ;
    END
  END east_data[16]
  PIN east_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 477.81 2476.8 478.11 ;
    END
  END east_data[17]
  PIN east_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 490.41 2476.8 490.71 ;
    END
  END east_data[18]
  PIN east_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 503.43 2476.8 503.73 ;
    END
  END east_data[19]
  PIN east_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 272.43 2476.8 272.73 ;
    END
  END east_data[1]
  PIN east_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 516.03 2476.8 516.33 ;
    END
  END east_data[20]
  PIN east_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 529.05 2476.8 529.35 ;
    END
  END east_data[21]
  PIN east_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 541.65 2476.8 541.95 ;
    END
  END east_data[22]
  PIN east_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 554.67 2476.8 554.97 ;
    END
  END east_data[23]
  PIN east_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 567.27 2476.8 567.57 ;
    END
  END east_data[24]
  PIN east_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 580.29 2476.8 580.59 ;
    END
  END east_data[25]
  PIN east_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 593.31 2476.8 593.61 ;
    END
  END east_data[26]
  PIN east_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 605.91 2476.8 606.21 ;
    END
  END east_data[27]
  PIN east_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 618.93 2476.8 619.23 ;
    END
  END east_data[28]
  PIN east_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 631.53 2476.8 631.83 ;
    END
  END east_data[29]
  PIN east_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 285.03 2476.8 285.33 ;
    END
  END east_data[2]
  PIN east_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 644.55 2476.8 644.85 ;
    END
  END east_data[30]
  PIN east_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 657.15 2476.8 657.45 ;
    END
  END east_data[31]
  PIN east_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 670.17 2476.8 670.47 ;
    END
  END east_data[32]
  PIN east_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 683.19 2476.8 683.49 ;
    END
  END east_data[33]
  PIN east_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 695.79 2476.8 696.09 ;
    END
  END east_data[34]
  PIN east_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 708.81 2476.8 709.11 ;
    END
  END east_data[35]
  PIN east_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 721.41 2476.8 721.71 ;
    END
  END east_data[36]
  PIN east_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 734.43 2476.8 734.73 ;
    END
  END east_data[37]
  PIN east_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 747.03 2476.8 747.33 ;
    END
  END east_data[38]
  PIN east_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 760.05 2476.8 760.35 ;
    END
  END east_data[39]
  PIN east_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 298.05 2476.8 298.35 ;
    END
  END east_data[3]
  PIN east_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 772.65 2476.8 772.95 ;
    END
  END east_data[40]
  PIN east_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 785.67 2476.8 785.97 ;
    END
  END east_data[41]
  PIN east_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 798.69 2476.8 798.99 ;
    END
  END east_data[42]
  PIN east_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 811.29 2476.8 811.59 ;
    END
  END east_data[43]
  PIN east_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 824.31 2476.8 824.61 ;
    END
  END east_data[44]
  PIN east_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 836.91 2476.8 837.21 ;
    END
  END east_data[45]
  PIN east_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 849.93 2476.8 850.23 ;
    END
  END east_data[46]
  PIN east_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 862.53 2476.8 862.83 ;
    END
  END east_data[47]
  PIN east_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 875.55 2476.8 875.85 ;
    END
  END east_data[48]
  PIN east_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 888.15 2476.8 888.45 ;
    END
  END east_data[49]
  PIN east_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 310.65 2476.8 310.95 ;
    END
  END east_data[4]
  PIN east_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 901.17 2476.8 901.47 ;
    END
  END east_data[50]
  PIN east_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 914.19 2476.8 914.49 ;
    END
  END east_data[51]
  PIN east_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 926.79 2476.8 927.09 ;
    END
  END east_data[52]
  PIN east_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 939.81 2476.8 940.11 ;
    END
  END east_data[53]
  PIN east_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 952.41 2476.8 952.71 ;
    END
  END east_data[54]
  PIN east_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 965.43 2476.8 965.73 ;
    END
  END east_data[55]
  PIN east_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 978.03 2476.8 978.33 ;
    END
  END east_data[56]
  PIN east_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 991.05 2476.8 991.35 ;
    END
  END east_data[57]
  PIN east_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1003.65 2476.8 1003.95 ;
    END
  END east_data[58]
  PIN east_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1016.67 2476.8 1016.97 ;
    END
  END east_data[59]
  PIN east_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 323.67 2476.8 323.97 ;
    END
  END east_data[5]
  PIN east_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1029.69 2476.8 1029.99 ;
    END
  END east_data[60]
  PIN east_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1042.29 2476.8 1042.59 ;
    END
  END east_data[61]
  PIN east_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1055.31 2476.8 1055.61 ;
    END
  END east_data[62]
  PIN east_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 1067.91 2476.8 1068.21 ;
    END
  END east_data[63]
  PIN east_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 336.27 2476.8 336.57 ;
    END
  END east_data[6]
  PIN east_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 349.29 2476.8 349.59 ;
    END
  END east_data[7]
  PIN east_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 362.31 2476.8 362.61 ;
    END
  END east_data[8]
  PIN east_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 374.91 2476.8 375.21 ;
    END
  END east_data[9]
  PIN east_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 246.81 2476.8 247.11 ;
    END
  END east_last
  PIN east_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 220.77 2476.8 221.07 ;
    END
  END east_ready
  PIN east_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2476 233.79 2476.8 234.09 ;
    END
  END east_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1509.45 0 1509.75 0.8 ;
    END
  END rst_core_n
  PIN rst_csr_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1485.45 0 1485.75 0.8 ;
    END
  END rst_csr_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1525.77 0 1526.07 0.8 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1533.93 0 1534.23 0.8 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1542.09 0 1542.39 0.8 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1550.25 0 1550.55 0.8 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1558.41 0 1558.71 0.8 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1566.57 0 1566.87 0.8 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1574.25 0 1574.55 0.8 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.41 0 1582.71 0.8 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1590.57 0 1590.87 0.8 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.73 0 1599.03 0.8 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1606.89 0 1607.19 0.8 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.05 0 1615.35 0.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1623.21 0 1623.51 0.8 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1631.37 0 1631.67 0.8 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1639.53 0 1639.83 0.8 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1647.21 0 1647.51 0.8 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1655.37 0 1655.67 0.8 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1663.53 0 1663.83 0.8 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1671.69 0 1671.99 0.8 ;
    END
  END scan_out[8]
  PIN seq_freq_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  887.85 1431.82 888.15 1432.62 ;
    END
  END seq_freq_index[0]
  PIN seq_freq_index[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  946.41 1431.82 946.71 1432.62 ;
    END
  END seq_freq_index[1]
  PIN seq_freq_index[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1004.49 1431.82 1004.79 1432.62 ;
    END
  END seq_freq_index[2]
  PIN seq_freq_index[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1063.05 1431.82 1063.35 1432.62 ;
    END
  END seq_freq_index[3]
  PIN seq_freq_index[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1121.61 1431.82 1121.91 1432.62 ;
    END
  END seq_freq_index[4]
  PIN seq_freq_index[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1179.69 1431.82 1179.99 1432.62 ;
    END
  END seq_freq_index[5]
  PIN seq_freq_index[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1238.25 1431.82 1238.55 1432.62 ;
    END
  END seq_freq_index[6]
  PIN seq_freq_index[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1296.33 1431.82 1296.63 1432.62 ;
    END
  END seq_freq_index[7]
  PIN seq_freq_index[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1354.89 1431.82 1355.19 1432.62 ;
    END
  END seq_freq_index[8]
  PIN seq_locked[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1471.53 1431.82 1471.83 1432.62 ;
    END
  END seq_locked[0]
  PIN seq_locked[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1530.09 1431.82 1530.39 1432.62 ;
    END
  END seq_locked[1]
  PIN seq_locked[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1588.17 1431.82 1588.47 1432.62 ;
    END
  END seq_locked[2]
  PIN seq_locked[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1646.73 1431.82 1647.03 1432.62 ;
    END
  END seq_locked[3]
  PIN seq_point_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  829.77 1431.82 830.07 1432.62 ;
    END
  END seq_point_start
  PIN seq_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1412.97 1431.82 1413.27 1432.62 ;
    END
  END seq_ready
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1517.61 0 1517.91 0.8 ;
    END
  END test_mode
  PIN west_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 220.35 0.8 220.65 ;
    END
  END west_frame
  PIN west_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 243.45 0.8 243.75 ;
    END
  END west_sample[0]
  PIN west_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 359.79 0.8 360.09 ;
    END
  END west_sample[10]
  PIN west_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 371.55 0.8 371.85 ;
    END
  END west_sample[11]
  PIN west_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 383.31 0.8 383.61 ;
    END
  END west_sample[12]
  PIN west_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 394.65 0.8 394.95 ;
    END
  END west_sample[13]
  PIN west_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 418.17 0.8 418.47 ;
    END
  END west_sample[14]
  PIN west_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 429.51 0.8 429.81 ;
    END
  END west_sample[15]
  PIN west_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 441.27 0.8 441.57 ;
    END
  END west_sample[16]
  PIN west_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 453.03 0.8 453.33 ;
    END
  END west_sample[17]
  PIN west_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 464.79 0.8 465.09 ;
    END
  END west_sample[18]
  PIN west_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 476.13 0.8 476.43 ;
    END
  END west_sample[19]
  PIN west_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 255.21 0.8 255.51 ;
    END
  END west_sample[1]
  PIN west_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 487.89 0.8 488.19 ;
    END
  END west_sample[20]
  PIN west_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 499.65 0.8 499.95 ;
    END
  END west_sample[21]
  PIN west_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 510.99 0.8 511.29 ;
    END
  END west_sample[22]
  PIN west_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.75 0.8 523.05 ;
    END
  END west_sample[23]
  PIN west_sample[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.51 0.8 534.81 ;
    END
  END west_sample[24]
  PIN west_sample[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 545.85 0.8 546.15 ;
    END
  END west_sample[25]
  PIN west_sample[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.61 0.8 557.91 ;
    END
  END west_sample[26]
  PIN west_sample[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569.37 0.8 569.67 ;
    END
  END west_sample[27]
  PIN west_sample[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 870.93 0.8 871.23 ;
    END
  END west_sample[28]
  PIN west_sample[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 878.07 0.8 878.37 ;
    END
  END west_sample[29]
  PIN west_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 266.97 0.8 267.27 ;
    END
  END west_sample[2]
  PIN west_sample[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 885.21 0.8 885.51 ;
    END
  END west_sample[30]
  PIN west_sample[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 892.35 0.8 892.65 ;
    END
  END west_sample[31]
  PIN west_sample[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 899.49 0.8 899.79 ;
    END
  END west_sample[32]
  PIN west_sample[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 906.63 0.8 906.93 ;
    END
  END west_sample[33]
  PIN west_sample[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 913.77 0.8 914.07 ;
    END
  END west_sample[34]
  PIN west_sample[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 920.91 0.8 921.21 ;
    END
  END west_sample[35]
  PIN west_sample[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 928.05 0.8 928.35 ;
    END
  END west_sample[36]
  PIN west_sample[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 935.19 0.8 935.49 ;
    END
  END west_sample[37]
  PIN west_sample[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.33 0.8 942.63 ;
    END
  END west_sample[38]
  PIN west_sample[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 949.47 0.8 949.77 ;
    END
  END west_sample[39]
  PIN west_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 278.31 0.8 278.61 ;
    END
  END west_sample[3]
  PIN west_sample[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 956.61 0.8 956.91 ;
    END
  END west_sample[40]
  PIN west_sample[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 963.75 0.8 964.05 ;
    END
  END west_sample[41]
  PIN west_sample[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 978.03 0.8 978.33 ;
    END
  END west_sample[42]
  PIN west_sample[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 985.17 0.8 985.47 ;
    END
  END west_sample[43]
  PIN west_sample[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 992.31 0.8 992.61 ;
    END
  END west_sample[44]
  PIN west_sample[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 999.45 0.8 999.75 ;
    END
  END west_sample[45]
  PIN west_sample[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1006.59 0.8 1006.89 ;
    END
  END west_sample[46]
  PIN west_sample[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1013.73 0.8 1014.03 ;
    END
  END west_sample[47]
  PIN west_sample[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.87 0.8 1021.17 ;
    END
  END west_sample[48]
  PIN west_sample[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.01 0.8 1028.31 ;
    END
  END west_sample[49]
  PIN west_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 290.07 0.8 290.37 ;
    END
  END west_sample[4]
  PIN west_sample[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.15 0.8 1035.45 ;
    END
  END west_sample[50]
  PIN west_sample[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1042.29 0.8 1042.59 ;
    END
  END west_sample[51]
  PIN west_sample[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1049.43 0.8 1049.73 ;
    END
  END west_sample[52]
  PIN west_sample[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1056.57 0.8 1056.87 ;
    END
  END west_sample[53]
  PIN west_sample[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1063.71 0.8 1064.01 ;
    END
  END west_sample[54]
  PIN west_sample[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1070.85 0.8 1071.15 ;
    END
  END west_sample[55]
  PIN west_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 301.83 0.8 302.13 ;
    END
  END west_sample[5]
  PIN west_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.59 0.8 313.89 ;
    END
  END west_sample[6]
  PIN west_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 324.93 0.8 325.23 ;
    END
  END west_sample[7]
  PIN west_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 336.69 0.8 336.99 ;
    END
  END west_sample[8]
  PIN west_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 348.45 0.8 348.75 ;
    END
  END west_sample[9]
  PIN west_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.11 0.8 232.41 ;
    END
  END west_valid[0]
  PIN west_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 406.41 0.8 406.71 ;
    END
  END west_valid[1]
  PIN west_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 863.79 0.8 864.09 ;
    END
  END west_valid[2]
  PIN west_valid[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 970.89 0.8 971.19 ;
    END
  END west_valid[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2427.28 11.12 2431.28 1421.5 ;
        RECT  2389.48 11.12 2393.48 1421.5 ;
        RECT  2351.68 11.12 2355.68 1421.5 ;
        RECT  2313.88 11.12 2317.88 1421.5 ;
        RECT  2276.08 11.12 2280.08 1421.5 ;
        RECT  2238.28 11.12 2242.28 1421.5 ;
        RECT  2200.48 11.12 2204.48 1421.5 ;
        RECT  2162.68 11.12 2166.68 1421.5 ;
        RECT  2124.88 11.12 2128.88 1421.5 ;
        RECT  2087.08 11.12 2091.08 1421.5 ;
        RECT  2049.28 11.12 2053.28 1421.5 ;
        RECT  2011.48 11.12 2015.48 1421.5 ;
        RECT  1973.68 11.12 1977.68 1421.5 ;
        RECT  1935.88 11.12 1939.88 1421.5 ;
        RECT  1898.08 11.12 1902.08 1421.5 ;
        RECT  1860.28 11.12 1864.28 1421.5 ;
        RECT  1822.48 11.12 1826.48 1421.5 ;
        RECT  1784.68 11.12 1788.68 1421.5 ;
        RECT  1746.88 11.12 1750.88 1421.5 ;
        RECT  1709.08 11.12 1713.08 1421.5 ;
        RECT  1671.28 11.12 1675.28 1421.91 ;
        RECT  1633.48 11.12 1637.48 1421.91 ;
        RECT  1595.68 11.12 1599.68 1421.91 ;
        RECT  1557.88 11.12 1561.88 1421.91 ;
        RECT  1520.08 11.12 1524.08 1421.91 ;
        RECT  1482.28 11.12 1486.28 1421.91 ;
        RECT  1444.48 11.12 1448.48 1421.91 ;
        RECT  1406.68 11.12 1410.68 1421.91 ;
        RECT  1368.88 11.12 1372.88 1421.91 ;
        RECT  1331.08 11.12 1335.08 1421.91 ;
        RECT  1293.28 11.12 1297.28 1421.91 ;
        RECT  1255.48 11.12 1259.48 1421.91 ;
        RECT  1217.68 11.12 1221.68 1421.91 ;
        RECT  1179.88 11.12 1183.88 1421.91 ;
        RECT  1142.08 11.12 1146.08 1421.91 ;
        RECT  1104.28 11.12 1108.28 1421.91 ;
        RECT  1066.48 11.12 1070.48 1421.91 ;
        RECT  1028.68 11.12 1032.68 1421.91 ;
        RECT  990.88 11.12 994.88 1421.91 ;
        RECT  953.08 11.12 957.08 1421.91 ;
        RECT  915.28 11.12 919.28 1421.91 ;
        RECT  877.48 11.12 881.48 1421.91 ;
        RECT  839.68 11.12 843.68 1421.91 ;
        RECT  801.88 11.12 805.88 1421.91 ;
        RECT  764.08 11.12 768.08 1421.5 ;
        RECT  726.28 11.12 730.28 1421.5 ;
        RECT  688.48 11.12 692.48 1421.5 ;
        RECT  650.68 11.12 654.68 1421.5 ;
        RECT  612.88 11.12 616.88 1421.5 ;
        RECT  575.08 11.12 579.08 1421.5 ;
        RECT  537.28 11.12 541.28 1421.5 ;
        RECT  499.48 11.12 503.48 1421.5 ;
        RECT  461.68 11.12 465.68 1421.5 ;
        RECT  423.88 11.12 427.88 1421.5 ;
        RECT  386.08 11.12 390.08 1421.5 ;
        RECT  348.28 11.12 352.28 1421.5 ;
        RECT  310.48 11.12 314.48 1421.5 ;
        RECT  272.68 11.12 276.68 1421.5 ;
        RECT  234.88 11.12 238.88 1421.5 ;
        RECT  197.08 11.12 201.08 1421.5 ;
        RECT  159.28 11.12 163.28 1421.5 ;
        RECT  121.48 11.12 125.48 1421.5 ;
        RECT  83.68 11.12 87.68 1421.5 ;
        RECT  45.88 11.12 49.88 1421.5 ;
        RECT  2472.42 2.64 2475.42 1429.98 ;
        RECT  1.38 2.64 4.38 1429.98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2446.18 11.12 2450.18 1421.5 ;
        RECT  2408.38 11.12 2412.38 1421.5 ;
        RECT  2370.58 11.12 2374.58 1421.5 ;
        RECT  2332.78 11.12 2336.78 1421.5 ;
        RECT  2294.98 11.12 2298.98 1421.5 ;
        RECT  2257.18 11.12 2261.18 1421.5 ;
        RECT  2219.38 11.12 2223.38 1421.5 ;
        RECT  2181.58 11.12 2185.58 1421.5 ;
        RECT  2143.78 11.12 2147.78 1421.5 ;
        RECT  2105.98 11.12 2109.98 1421.5 ;
        RECT  2068.18 11.12 2072.18 1421.5 ;
        RECT  2030.38 11.12 2034.38 1421.5 ;
        RECT  1992.58 11.12 1996.58 1421.5 ;
        RECT  1954.78 11.12 1958.78 1421.5 ;
        RECT  1916.98 11.12 1920.98 1421.5 ;
        RECT  1879.18 11.12 1883.18 1421.5 ;
        RECT  1841.38 11.12 1845.38 1421.5 ;
        RECT  1803.58 11.12 1807.58 1421.5 ;
        RECT  1765.78 11.12 1769.78 1421.5 ;
        RECT  1727.98 11.12 1731.98 1421.5 ;
        RECT  1690.18 11.12 1694.18 1421.5 ;
        RECT  1652.38 10.71 1656.38 1421.5 ;
        RECT  1614.58 10.71 1618.58 1421.5 ;
        RECT  1576.78 10.71 1580.78 1421.5 ;
        RECT  1538.98 10.71 1542.98 1421.5 ;
        RECT  1501.18 10.71 1505.18 1421.5 ;
        RECT  1463.38 10.71 1467.38 1421.5 ;
        RECT  1425.58 10.71 1429.58 1421.5 ;
        RECT  1387.78 10.71 1391.78 1421.5 ;
        RECT  1349.98 10.71 1353.98 1421.5 ;
        RECT  1312.18 10.71 1316.18 1421.5 ;
        RECT  1274.38 10.71 1278.38 1421.5 ;
        RECT  1236.58 10.71 1240.58 1421.5 ;
        RECT  1198.78 10.71 1202.78 1421.5 ;
        RECT  1160.98 10.71 1164.98 1421.5 ;
        RECT  1123.18 10.71 1127.18 1421.5 ;
        RECT  1085.38 10.71 1089.38 1421.5 ;
        RECT  1047.58 10.71 1051.58 1421.5 ;
        RECT  1009.78 10.71 1013.78 1421.5 ;
        RECT  971.98 10.71 975.98 1421.5 ;
        RECT  934.18 10.71 938.18 1421.5 ;
        RECT  896.38 10.71 900.38 1421.5 ;
        RECT  858.58 10.71 862.58 1421.5 ;
        RECT  820.78 10.71 824.78 1421.5 ;
        RECT  782.98 11.12 786.98 1421.5 ;
        RECT  745.18 11.12 749.18 1421.5 ;
        RECT  707.38 11.12 711.38 1421.5 ;
        RECT  669.58 11.12 673.58 1421.5 ;
        RECT  631.78 11.12 635.78 1421.5 ;
        RECT  593.98 11.12 597.98 1421.5 ;
        RECT  556.18 11.12 560.18 1421.5 ;
        RECT  518.38 11.12 522.38 1421.5 ;
        RECT  480.58 11.12 484.58 1421.5 ;
        RECT  442.78 11.12 446.78 1421.5 ;
        RECT  404.98 11.12 408.98 1421.5 ;
        RECT  367.18 11.12 371.18 1421.5 ;
        RECT  329.38 11.12 333.38 1421.5 ;
        RECT  291.58 11.12 295.58 1421.5 ;
        RECT  253.78 11.12 257.78 1421.5 ;
        RECT  215.98 11.12 219.98 1421.5 ;
        RECT  178.18 11.12 182.18 1421.5 ;
        RECT  140.38 11.12 144.38 1421.5 ;
        RECT  102.58 11.12 106.58 1421.5 ;
        RECT  64.78 11.12 68.78 1421.5 ;
        RECT  26.98 11.12 30.98 1421.5 ;
        RECT  2467.72 7.34 2470.72 1425.28 ;
        RECT  6.08 7.34 9.08 1425.28 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2476.8 1432.62 ;
    LAYER Metal2 ;
     RECT  0 0 2476.8 1432.62 ;
    LAYER Metal3 ;
     RECT  0 0 2476.8 1432.62 ;
    LAYER Metal4 ;
     RECT  0 0 2476.8 1432.62 ;
    LAYER Metal5 ;
     RECT  0 0 2476.8 1432.62 ;
    LAYER TopMetal1 ;
     RECT  0 0 2476.8 1432.62 ;
  END
END pce
END LIBRARY
