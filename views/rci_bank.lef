# written by make handoff from the routed level rci_bank
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rci_bank
  FOREIGN rci_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 1240.32 BY 1001.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1230.62 0 1230.82 0.72 ;
    END
  END clk
  PIN req_admit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1226.78 0 1226.98 0.72 ;
    END
  END req_admit
  PIN req_bucket[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1226.3 0 1226.5 0.72 ;
    END
  END req_bucket[0]
  PIN req_bucket[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1225.82 0 1226.02 0.72 ;
    END
  END req_bucket[1]
  PIN req_bucket[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1225.34 0 1225.54 0.72 ;
    END
  END req_bucket[2]
  PIN req_bucket[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1224.86 0 1225.06 0.72 ;
    END
  END req_bucket[3]
  PIN req_bucket[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1224.38 0 1224.58 0.72 ;
    END
  END req_bucket[4]
  PIN req_bucket[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1223.9 0 1224.1 0.72 ;
    END
  END req_bucket[5]
  PIN req_bucket[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1223.42 0 1223.62 0.72 ;
    END
  END req_bucket[6]
  PIN req_bucket[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1222.94 0 1223.14 0.72 ;
    END
  END req_bucket[7]
  PIN req_bucket[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1222.46 0 1222.66 0.72 ;
    END
  END req_bucket[8]
  PIN req_entry[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1221.98 0 1222.18 0.72 ;
    END
  END req_entry[0]
  PIN req_entry[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1221.5 0 1221.7 0.72 ;
    END
  END req_entry[1]
  PIN req_entry[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1221.02 0 1221.22 0.72 ;
    END
  END req_entry[2]
  PIN req_entry[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1220.54 0 1220.74 0.72 ;
    END
  END req_entry[3]
  PIN req_entry[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1220.06 0 1220.26 0.72 ;
    END
  END req_entry[4]
  PIN req_error
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1219.58 0 1219.78 0.72 ;
    END
  END req_error
  PIN req_gen[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1219.1 0 1219.3 0.72 ;
    END
  END req_gen[0]
  PIN req_gen[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1218.62 0 1218.82 0.72 ;
    END
  END req_gen[1]
  PIN req_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1218.14 0 1218.34 0.72 ;
    END
  END req_id[0]
  PIN req_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1217.66 0 1217.86 0.72 ;
    END
  END req_id[1]
  PIN req_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1217.18 0 1217.38 0.72 ;
    END
  END req_id[2]
  PIN req_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1216.7 0 1216.9 0.72 ;
    END
  END req_id[3]
  PIN req_id[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1216.22 0 1216.42 0.72 ;
    END
  END req_id[4]
  PIN req_id[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1215.74 0 1215.94 0.72 ;
    END
  END req_id[5]
  PIN req_id[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1215.26 0 1215.46 0.72 ;
    END
  END req_id[6]
  PIN req_id[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1214.78 0 1214.98 0.72 ;
    END
  END req_id[7]
  PIN req_init_heat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1214.3 0 1214.5 0.72 ;
    END
  END req_init_heat[0]
  PIN req_init_heat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1213.82 0 1214.02 0.72 ;
    END
  END req_init_heat[1]
  PIN req_init_heat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1213.34 0 1213.54 0.72 ;
    END
  END req_init_heat[2]
  PIN req_init_heat[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1212.86 0 1213.06 0.72 ;
    END
  END req_init_heat[3]
  PIN req_init_heat[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1212.38 0 1212.58 0.72 ;
    END
  END req_init_heat[4]
  PIN req_init_heat[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1211.9 0 1212.1 0.72 ;
    END
  END req_init_heat[5]
  PIN req_init_heat[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1211.42 0 1211.62 0.72 ;
    END
  END req_init_heat[6]
  PIN req_init_heat[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1210.94 0 1211.14 0.72 ;
    END
  END req_init_heat[7]
  PIN req_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1210.46 0 1210.66 0.72 ;
    END
  END req_mask[0]
  PIN req_mask[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1205.66 0 1205.86 0.72 ;
    END
  END req_mask[10]
  PIN req_mask[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1205.18 0 1205.38 0.72 ;
    END
  END req_mask[11]
  PIN req_mask[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1204.7 0 1204.9 0.72 ;
    END
  END req_mask[12]
  PIN req_mask[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1204.22 0 1204.42 0.72 ;
    END
  END req_mask[13]
  PIN req_mask[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1203.74 0 1203.94 0.72 ;
    END
  END req_mask[14]
  PIN req_mask[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1203.26 0 1203.46 0.72 ;
    END
  END req_mask[15]
  PIN req_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1209.98 0 1210.18 0.72 ;
    END
  END req_mask[1]
  PIN req_mask[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1209.5 0 1209.7 0.72 ;
    END
  END req_mask[2]
  PIN req_mask[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1209.02 0 1209.22 0.72 ;
    END
  END req_mask[3]
  PIN req_mask[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1208.54 0 1208.74 0.72 ;
    END
  END req_mask[4]
  PIN req_mask[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1208.06 0 1208.26 0.72 ;
    END
  END req_mask[5]
  PIN req_mask[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1207.58 0 1207.78 0.72 ;
    END
  END req_mask[6]
  PIN req_mask[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1207.1 0 1207.3 0.72 ;
    END
  END req_mask[7]
  PIN req_mask[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1206.62 0 1206.82 0.72 ;
    END
  END req_mask[8]
  PIN req_mask[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1206.14 0 1206.34 0.72 ;
    END
  END req_mask[9]
  PIN req_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1202.78 0 1202.98 0.72 ;
    END
  END req_op[0]
  PIN req_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1202.3 0 1202.5 0.72 ;
    END
  END req_op[1]
  PIN req_op[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1201.82 0 1202.02 0.72 ;
    END
  END req_op[2]
  PIN req_refuse
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1201.34 0 1201.54 0.72 ;
    END
  END req_refuse
  PIN req_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1200.86 0 1201.06 0.72 ;
    END
  END req_tag[0]
  PIN req_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1196.06 0 1196.26 0.72 ;
    END
  END req_tag[10]
  PIN req_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1195.58 0 1195.78 0.72 ;
    END
  END req_tag[11]
  PIN req_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1195.1 0 1195.3 0.72 ;
    END
  END req_tag[12]
  PIN req_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1194.62 0 1194.82 0.72 ;
    END
  END req_tag[13]
  PIN req_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1194.14 0 1194.34 0.72 ;
    END
  END req_tag[14]
  PIN req_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1193.66 0 1193.86 0.72 ;
    END
  END req_tag[15]
  PIN req_tag[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1193.18 0 1193.38 0.72 ;
    END
  END req_tag[16]
  PIN req_tag[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1192.7 0 1192.9 0.72 ;
    END
  END req_tag[17]
  PIN req_tag[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1192.22 0 1192.42 0.72 ;
    END
  END req_tag[18]
  PIN req_tag[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1191.74 0 1191.94 0.72 ;
    END
  END req_tag[19]
  PIN req_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1200.38 0 1200.58 0.72 ;
    END
  END req_tag[1]
  PIN req_tag[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1191.26 0 1191.46 0.72 ;
    END
  END req_tag[20]
  PIN req_tag[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1190.78 0 1190.98 0.72 ;
    END
  END req_tag[21]
  PIN req_tag[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1190.3 0 1190.5 0.72 ;
    END
  END req_tag[22]
  PIN req_tag[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1189.82 0 1190.02 0.72 ;
    END
  END req_tag[23]
  PIN req_tag[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1189.34 0 1189.54 0.72 ;
    END
  END req_tag[24]
  PIN req_tag[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1188.86 0 1189.06 0.72 ;
    END
  END req_tag[25]
  PIN req_tag[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1188.38 0 1188.58 0.72 ;
    END
  END req_tag[26]
  PIN req_tag[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1187.9 0 1188.1 0.72 ;
    END
  END req_tag[27]
  PIN req_tag[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1187.42 0 1187.62 0.72 ;
    END
  END req_tag[28]
  PIN req_tag[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1186.94 0 1187.14 0.72 ;
    END
  END req_tag[29]
  PIN req_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1199.9 0 1200.1 0.72 ;
    END
  END req_tag[2]
  PIN req_tag[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1186.46 0 1186.66 0.72 ;
    END
  END req_tag[30]
  PIN req_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1199.42 0 1199.62 0.72 ;
    END
  END req_tag[3]
  PIN req_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1198.94 0 1199.14 0.72 ;
    END
  END req_tag[4]
  PIN req_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1198.46 0 1198.66 0.72 ;
    END
  END req_tag[5]
  PIN req_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1197.98 0 1198.18 0.72 ;
    END
  END req_tag[6]
  PIN req_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1197.5 0 1197.7 0.72 ;
    END
  END req_tag[7]
  PIN req_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1197.02 0 1197.22 0.72 ;
    END
  END req_tag[8]
  PIN req_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1196.54 0 1196.74 0.72 ;
    END
  END req_tag[9]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1185.98 0 1186.18 0.72 ;
    END
  END req_valid
  PIN rsp_admit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1185.5 0 1185.7 0.72 ;
    END
  END rsp_admit
  PIN rsp_bucket[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1185.02 0 1185.22 0.72 ;
    END
  END rsp_bucket[0]
  PIN rsp_bucket[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1184.54 0 1184.74 0.72 ;
    END
  END rsp_bucket[1]
  PIN rsp_bucket[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1184.06 0 1184.26 0.72 ;
    END
  END rsp_bucket[2]
  PIN rsp_bucket[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1183.58 0 1183.78 0.72 ;
    END
  END rsp_bucket[3]
  PIN rsp_bucket[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1183.1 0 1183.3 0.72 ;
    END
  END rsp_bucket[4]
  PIN rsp_bucket[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1182.62 0 1182.82 0.72 ;
    END
  END rsp_bucket[5]
  PIN rsp_bucket[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1182.14 0 1182.34 0.72 ;
    END
  END rsp_bucket[6]
  PIN rsp_bucket[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1181.66 0 1181.86 0.72 ;
    END
  END rsp_bucket[7]
  PIN rsp_bucket[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1181.18 0 1181.38 0.72 ;
    END
  END rsp_bucket[8]
  PIN rsp_fill
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1180.7 0 1180.9 0.72 ;
    END
  END rsp_fill
  PIN rsp_fill_entry[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1180.22 0 1180.42 0.72 ;
    END
  END rsp_fill_entry[0]
  PIN rsp_fill_entry[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1179.74 0 1179.94 0.72 ;
    END
  END rsp_fill_entry[1]
  PIN rsp_fill_entry[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1179.26 0 1179.46 0.72 ;
    END
  END rsp_fill_entry[2]
  PIN rsp_fill_entry[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1178.78 0 1178.98 0.72 ;
    END
  END rsp_fill_entry[3]
  PIN rsp_fill_entry[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1178.3 0 1178.5 0.72 ;
    END
  END rsp_fill_entry[4]
  PIN rsp_fill_gen[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1177.82 0 1178.02 0.72 ;
    END
  END rsp_fill_gen[0]
  PIN rsp_fill_gen[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1177.34 0 1177.54 0.72 ;
    END
  END rsp_fill_gen[1]
  PIN rsp_free_fill
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1176.86 0 1177.06 0.72 ;
    END
  END rsp_free_fill
  PIN rsp_free_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1176.38 0 1176.58 0.72 ;
    END
  END rsp_free_write
  PIN rsp_heat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1175.9 0 1176.1 0.72 ;
    END
  END rsp_heat[0]
  PIN rsp_heat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1175.42 0 1175.62 0.72 ;
    END
  END rsp_heat[1]
  PIN rsp_heat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1174.94 0 1175.14 0.72 ;
    END
  END rsp_heat[2]
  PIN rsp_heat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1174.46 0 1174.66 0.72 ;
    END
  END rsp_heat[3]
  PIN rsp_heat[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.98 0 1174.18 0.72 ;
    END
  END rsp_heat[4]
  PIN rsp_heat[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1173.5 0 1173.7 0.72 ;
    END
  END rsp_heat[5]
  PIN rsp_heat[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1173.02 0 1173.22 0.72 ;
    END
  END rsp_heat[6]
  PIN rsp_heat[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1172.54 0 1172.74 0.72 ;
    END
  END rsp_heat[7]
  PIN rsp_id[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1172.06 0 1172.26 0.72 ;
    END
  END rsp_id[0]
  PIN rsp_id[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1171.58 0 1171.78 0.72 ;
    END
  END rsp_id[1]
  PIN rsp_id[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1171.1 0 1171.3 0.72 ;
    END
  END rsp_id[2]
  PIN rsp_id[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1170.62 0 1170.82 0.72 ;
    END
  END rsp_id[3]
  PIN rsp_id[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1170.14 0 1170.34 0.72 ;
    END
  END rsp_id[4]
  PIN rsp_id[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1169.66 0 1169.86 0.72 ;
    END
  END rsp_id[5]
  PIN rsp_id[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1169.18 0 1169.38 0.72 ;
    END
  END rsp_id[6]
  PIN rsp_id[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1168.7 0 1168.9 0.72 ;
    END
  END rsp_id[7]
  PIN rsp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1168.22 0 1168.42 0.72 ;
    END
  END rsp_ready
  PIN rsp_status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1167.74 0 1167.94 0.72 ;
    END
  END rsp_status[0]
  PIN rsp_status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1167.26 0 1167.46 0.72 ;
    END
  END rsp_status[1]
  PIN rsp_status[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1166.78 0 1166.98 0.72 ;
    END
  END rsp_status[2]
  PIN rsp_status[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1166.3 0 1166.5 0.72 ;
    END
  END rsp_status[3]
  PIN rsp_stray_cpl
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1165.82 0 1166.02 0.72 ;
    END
  END rsp_stray_cpl
  PIN rsp_stray_end
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1165.34 0 1165.54 0.72 ;
    END
  END rsp_stray_end
  PIN rsp_tag[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1164.86 0 1165.06 0.72 ;
    END
  END rsp_tag[0]
  PIN rsp_tag[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1160.06 0 1160.26 0.72 ;
    END
  END rsp_tag[10]
  PIN rsp_tag[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1159.58 0 1159.78 0.72 ;
    END
  END rsp_tag[11]
  PIN rsp_tag[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1159.1 0 1159.3 0.72 ;
    END
  END rsp_tag[12]
  PIN rsp_tag[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1158.62 0 1158.82 0.72 ;
    END
  END rsp_tag[13]
  PIN rsp_tag[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1158.14 0 1158.34 0.72 ;
    END
  END rsp_tag[14]
  PIN rsp_tag[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1157.66 0 1157.86 0.72 ;
    END
  END rsp_tag[15]
  PIN rsp_tag[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1157.18 0 1157.38 0.72 ;
    END
  END rsp_tag[16]
  PIN rsp_tag[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1156.7 0 1156.9 0.72 ;
    END
  END rsp_tag[17]
  PIN rsp_tag[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1156.22 0 1156.42 0.72 ;
    END
  END rsp_tag[18]
  PIN rsp_tag[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1155.74 0 1155.94 0.72 ;
    END
  END rsp_tag[19]
  PIN rsp_tag[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1164.38 0 1164.58 0.72 ;
    END
  END rsp_tag[1]
  PIN rsp_tag[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1155.26 0 1155.46 0.72 ;
    END
  END rsp_tag[20]
  PIN rsp_tag[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1154.78 0 1154.98 0.72 ;
    END
  END rsp_tag[21]
  PIN rsp_tag[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1154.3 0 1154.5 0.72 ;
    END
  END rsp_tag[22]
  PIN rsp_tag[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1153.82 0 1154.02 0.72 ;
    END
  END rsp_tag[23]
  PIN rsp_tag[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1153.34 0 1153.54 0.72 ;
    END
  END rsp_tag[24]
  PIN rsp_tag[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1152.86 0 1153.06 0.72 ;
    END
  END rsp_tag[25]
  PIN rsp_tag[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1152.38 0 1152.58 0.72 ;
    END
  END rsp_tag[26]
  PIN rsp_tag[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1151.9 0 1152.1 0.72 ;
    END
  END rsp_tag[27]
  PIN rsp_tag[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1151.42 0 1151.62 0.72 ;
    END
  END rsp_tag[28]
  PIN rsp_tag[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1150.94 0 1151.14 0.72 ;
    END
  END rsp_tag[29]
  PIN rsp_tag[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1163.9 0 1164.1 0.72 ;
    END
  END rsp_tag[2]
  PIN rsp_tag[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1150.46 0 1150.66 0.72 ;
    END
  END rsp_tag[30]
  PIN rsp_tag[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1163.42 0 1163.62 0.72 ;
    END
  END rsp_tag[3]
  PIN rsp_tag[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1162.94 0 1163.14 0.72 ;
    END
  END rsp_tag[4]
  PIN rsp_tag[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1162.46 0 1162.66 0.72 ;
    END
  END rsp_tag[5]
  PIN rsp_tag[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1161.98 0 1162.18 0.72 ;
    END
  END rsp_tag[6]
  PIN rsp_tag[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1161.5 0 1161.7 0.72 ;
    END
  END rsp_tag[7]
  PIN rsp_tag[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1161.02 0 1161.22 0.72 ;
    END
  END rsp_tag[8]
  PIN rsp_tag[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1160.54 0 1160.74 0.72 ;
    END
  END rsp_tag[9]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.98 0 1150.18 0.72 ;
    END
  END rsp_valid
  PIN rsp_way[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1149.5 0 1149.7 0.72 ;
    END
  END rsp_way[0]
  PIN rsp_way[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1149.02 0 1149.22 0.72 ;
    END
  END rsp_way[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1230.14 0 1230.34 0.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1229.66 0 1229.86 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1229.18 0 1229.38 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1228.7 0 1228.9 0.72 ;
    END
  END scan_in[1]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1228.22 0 1228.42 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1227.74 0 1227.94 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1227.26 0 1227.46 0.72 ;
    END
  END scan_out[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1226.9 1000.06 1229.1 1001.7 ;
        RECT  1226.9 0 1229.1 1.64 ;
        RECT  1226.9 0 1229.1 1001.7 ;
        RECT  1151.3 1000.06 1153.5 1001.7 ;
        RECT  1151.3 0 1153.5 1.64 ;
        RECT  1151.3 0 1153.5 1001.7 ;
        RECT  1075.7 1000.06 1077.9 1001.7 ;
        RECT  1075.7 0 1077.9 1.64 ;
        RECT  1075.7 0 1077.9 1001.7 ;
        RECT  1000.1 1000.06 1002.3 1001.7 ;
        RECT  1000.1 0 1002.3 1.64 ;
        RECT  1000.1 0 1002.3 1001.7 ;
        RECT  924.5 1000.06 926.7 1001.7 ;
        RECT  924.5 0 926.7 1.64 ;
        RECT  924.5 0 926.7 1001.7 ;
        RECT  848.9 1000.06 851.1 1001.7 ;
        RECT  848.9 0 851.1 1.64 ;
        RECT  848.9 0 851.1 1001.7 ;
        RECT  773.3 1000.06 775.5 1001.7 ;
        RECT  773.3 0 775.5 1.64 ;
        RECT  773.3 0 775.5 1001.7 ;
        RECT  697.7 1000.06 699.9 1001.7 ;
        RECT  697.7 0 699.9 1.64 ;
        RECT  697.7 0 699.9 1001.7 ;
        RECT  622.1 1000.06 624.3 1001.7 ;
        RECT  622.1 0 624.3 1.64 ;
        RECT  622.1 0 624.3 1001.7 ;
        RECT  546.5 1000.06 548.7 1001.7 ;
        RECT  546.5 0 548.7 1.64 ;
        RECT  546.5 0 548.7 1001.7 ;
        RECT  470.9 1000.06 473.1 1001.7 ;
        RECT  470.9 0 473.1 1.64 ;
        RECT  470.9 0 473.1 1001.7 ;
        RECT  395.3 1000.06 397.5 1001.7 ;
        RECT  395.3 0 397.5 1.64 ;
        RECT  395.3 0 397.5 1001.7 ;
        RECT  319.7 1000.06 321.9 1001.7 ;
        RECT  319.7 0 321.9 1.64 ;
        RECT  319.7 0 321.9 1001.7 ;
        RECT  244.1 1000.06 246.3 1001.7 ;
        RECT  244.1 0 246.3 1.64 ;
        RECT  244.1 0 246.3 1001.7 ;
        RECT  168.5 1000.06 170.7 1001.7 ;
        RECT  168.5 0 170.7 1.64 ;
        RECT  168.5 0 170.7 1001.7 ;
        RECT  92.9 1000.06 95.1 1001.7 ;
        RECT  92.9 0 95.1 1.64 ;
        RECT  92.9 0 95.1 1001.7 ;
        RECT  17.3 1000.06 19.5 1001.7 ;
        RECT  17.3 0 19.5 1.64 ;
        RECT  17.3 0 19.5 1001.7 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1189.1 1000.06 1191.3 1001.7 ;
        RECT  1189.1 0 1191.3 1.64 ;
        RECT  1189.1 0 1191.3 1001.7 ;
        RECT  1113.5 1000.06 1115.7 1001.7 ;
        RECT  1113.5 0 1115.7 1.64 ;
        RECT  1113.5 0 1115.7 1001.7 ;
        RECT  1037.9 1000.06 1040.1 1001.7 ;
        RECT  1037.9 0 1040.1 1.64 ;
        RECT  1037.9 0 1040.1 1001.7 ;
        RECT  962.3 1000.06 964.5 1001.7 ;
        RECT  962.3 0 964.5 1.64 ;
        RECT  962.3 0 964.5 1001.7 ;
        RECT  886.7 1000.06 888.9 1001.7 ;
        RECT  886.7 0 888.9 1.64 ;
        RECT  886.7 0 888.9 1001.7 ;
        RECT  811.1 1000.06 813.3 1001.7 ;
        RECT  811.1 0 813.3 1.64 ;
        RECT  811.1 0 813.3 1001.7 ;
        RECT  735.5 1000.06 737.7 1001.7 ;
        RECT  735.5 0 737.7 1.64 ;
        RECT  735.5 0 737.7 1001.7 ;
        RECT  659.9 1000.06 662.1 1001.7 ;
        RECT  659.9 0 662.1 1.64 ;
        RECT  659.9 0 662.1 1001.7 ;
        RECT  584.3 1000.06 586.5 1001.7 ;
        RECT  584.3 0 586.5 1.64 ;
        RECT  584.3 0 586.5 1001.7 ;
        RECT  508.7 1000.06 510.9 1001.7 ;
        RECT  508.7 0 510.9 1.64 ;
        RECT  508.7 0 510.9 1001.7 ;
        RECT  433.1 1000.06 435.3 1001.7 ;
        RECT  433.1 0 435.3 1.64 ;
        RECT  433.1 0 435.3 1001.7 ;
        RECT  357.5 1000.06 359.7 1001.7 ;
        RECT  357.5 0 359.7 1.64 ;
        RECT  357.5 0 359.7 1001.7 ;
        RECT  281.9 1000.06 284.1 1001.7 ;
        RECT  281.9 0 284.1 1.64 ;
        RECT  281.9 0 284.1 1001.7 ;
        RECT  206.3 1000.06 208.5 1001.7 ;
        RECT  206.3 0 208.5 1.64 ;
        RECT  206.3 0 208.5 1001.7 ;
        RECT  130.7 1000.06 132.9 1001.7 ;
        RECT  130.7 0 132.9 1.64 ;
        RECT  130.7 0 132.9 1001.7 ;
        RECT  55.1 1000.06 57.3 1001.7 ;
        RECT  55.1 0 57.3 1.64 ;
        RECT  55.1 0 57.3 1001.7 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.335 0 1239.025 1001.7 ;
    LAYER Metal2 ;
     RECT  0.335 0 1239.025 1001.7 ;
    LAYER Metal3 ;
     RECT  0.335 0 1239.025 1001.7 ;
    LAYER Metal4 ;
     RECT  0.335 0 1239.025 1001.7 ;
    LAYER Metal5 ;
     RECT  0.335 0 1239.025 1001.7 ;
    LAYER TopMetal1 ;
     RECT  0.335 0 1239.025 1001.7 ;
  END
END rci_bank
END LIBRARY
