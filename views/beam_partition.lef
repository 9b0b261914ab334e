# Written by make partition-abstract-lef as build/beam_partition/abstract/beam_partition.lef, copied by make handoff.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO beam_partition
  FOREIGN beam_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 1004.16 BY 691.74 ;
  PIN bcast_bank
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  20.06 690.94 20.26 691.74 ;
    END
  END bcast_bank
  PIN bcast_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  27.26 690.94 27.46 691.74 ;
    END
  END bcast_frame[0]
  PIN bcast_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  28.7 690.94 28.9 691.74 ;
    END
  END bcast_frame[1]
  PIN bcast_frame[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  30.14 690.94 30.34 691.74 ;
    END
  END bcast_frame[2]
  PIN bcast_frame[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  31.58 690.94 31.78 691.74 ;
    END
  END bcast_frame[3]
  PIN bcast_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  18.62 690.94 18.82 691.74 ;
    END
  END bcast_last
  PIN bcast_sample[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  33.02 690.94 33.22 691.74 ;
    END
  END bcast_sample[0]
  PIN bcast_sample[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  47.42 690.94 47.62 691.74 ;
    END
  END bcast_sample[10]
  PIN bcast_sample[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  48.86 690.94 49.06 691.74 ;
    END
  END bcast_sample[11]
  PIN bcast_sample[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  50.3 690.94 50.5 691.74 ;
    END
  END bcast_sample[12]
  PIN bcast_sample[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  51.74 690.94 51.94 691.74 ;
    END
  END bcast_sample[13]
  PIN bcast_sample[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  53.18 690.94 53.38 691.74 ;
    END
  END bcast_sample[14]
  PIN bcast_sample[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  54.62 690.94 54.82 691.74 ;
    END
  END bcast_sample[15]
  PIN bcast_sample[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  56.06 690.94 56.26 691.74 ;
    END
  END bcast_sample[16]
  PIN bcast_sample[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  57.5 690.94 57.7 691.74 ;
    END
  END bcast_sample[17]
  PIN bcast_sample[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  58.94 690.94 59.14 691.74 ;
    END
  END bcast_sample[18]
  PIN bcast_sample[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  60.38 690.94 60.58 691.74 ;
    END
  END bcast_sample[19]
  PIN bcast_sample[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  34.46 690.94 34.66 691.74 ;
    END
  END bcast_sample[1]
  PIN bcast_sample[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 690.94 62.02 691.74 ;
    END
  END bcast_sample[20]
  PIN bcast_sample[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  63.26 690.94 63.46 691.74 ;
    END
  END bcast_sample[21]
  PIN bcast_sample[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  64.7 690.94 64.9 691.74 ;
    END
  END bcast_sample[22]
  PIN bcast_sample[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  66.14 690.94 66.34 691.74 ;
    END
  END bcast_sample[23]
  PIN bcast_sample[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  35.9 690.94 36.1 691.74 ;
    END
  END bcast_sample[2]
  PIN bcast_sample[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  37.34 690.94 37.54 691.74 ;
    END
  END bcast_sample[3]
  PIN bcast_sample[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  38.78 690.94 38.98 691.74 ;
    END
  END bcast_sample[4]
  PIN bcast_sample[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  40.22 690.94 40.42 691.74 ;
    END
  END bcast_sample[5]
  PIN bcast_sample[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  41.66 690.94 41.86 691.74 ;
    END
  END bcast_sample[6]
  PIN bcast_sample[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  43.1 690.94 43.3 691.74 ;
    END
  END bcast_sample[7]
  PIN bcast_sample[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  44.54 690.94 44.74 691.74 ;
    END
  END bcast_sample[8]
  PIN bcast_sample[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  45.98 690.94 46.18 691.74 ;
    END
  END bcast_sample[9]
  PIN bcast_subarray[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  21.5 690.94 21.7 691.74 ;
    END
  END bcast_subarray[0]
  PIN bcast_subarray[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  22.94 690.94 23.14 691.74 ;
    END
  END bcast_subarray[1]
  PIN bcast_subarray[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  24.38 690.94 24.58 691.74 ;
    END
  END bcast_subarray[2]
  PIN bcast_subarray[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  25.82 690.94 26.02 691.74 ;
    END
  END bcast_subarray[3]
  PIN bcast_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  17.18 690.94 17.38 691.74 ;
    END
  END bcast_valid
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  70.46 690.94 70.66 691.74 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  71.9 690.94 72.1 691.74 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  73.34 690.94 73.54 691.74 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  74.78 690.94 74.98 691.74 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  76.22 690.94 76.42 691.74 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  77.66 690.94 77.86 691.74 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  79.1 690.94 79.3 691.74 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  80.54 690.94 80.74 691.74 ;
    END
  END cfg_addr[7]
  PIN cfg_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  81.98 690.94 82.18 691.74 ;
    END
  END cfg_data[0]
  PIN cfg_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  96.38 690.94 96.58 691.74 ;
    END
  END cfg_data[10]
  PIN cfg_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  97.82 690.94 98.02 691.74 ;
    END
  END cfg_data[11]
  PIN cfg_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  99.26 690.94 99.46 691.74 ;
    END
  END cfg_data[12]
  PIN cfg_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  100.7 690.94 100.9 691.74 ;
    END
  END cfg_data[13]
  PIN cfg_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  102.14 690.94 102.34 691.74 ;
    END
  END cfg_data[14]
  PIN cfg_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  103.58 690.94 103.78 691.74 ;
    END
  END cfg_data[15]
  PIN cfg_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  105.02 690.94 105.22 691.74 ;
    END
  END cfg_data[16]
  PIN cfg_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  106.46 690.94 106.66 691.74 ;
    END
  END cfg_data[17]
  PIN cfg_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  107.9 690.94 108.1 691.74 ;
    END
  END cfg_data[18]
  PIN cfg_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  109.34 690.94 109.54 691.74 ;
    END
  END cfg_data[19]
  PIN cfg_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  83.42 690.94 83.62 691.74 ;
    END
  END cfg_data[1]
  PIN cfg_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  110.78 690.94 110.98 691.74 ;
    END
  END cfg_data[20]
  PIN cfg_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  112.22 690.94 112.42 691.74 ;
    END
  END cfg_data[21]
  PIN cfg_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  113.66 690.94 113.86 691.74 ;
    END
  END cfg_data[22]
  PIN cfg_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  115.1 690.94 115.3 691.74 ;
    END
  END cfg_data[23]
  PIN cfg_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  116.54 690.94 116.74 691.74 ;
    END
  END cfg_data[24]
  PIN cfg_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  117.98 690.94 118.18 691.74 ;
    END
  END cfg_data[25]
  PIN cfg_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  119.42 690.94 119.62 691.74 ;
    END
  END cfg_data[26]
  PIN cfg_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  120.86 690.94 121.06 691.74 ;
    END
  END cfg_data[27]
  PIN cfg_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  122.3 690.94 122.5 691.74 ;
    END
  END cfg_data[28]
  PIN cfg_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  123.74 690.94 123.94 691.74 ;
    END
  END cfg_data[29]
  PIN cfg_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  84.86 690.94 85.06 691.74 ;
    END
  END cfg_data[2]
  PIN cfg_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  125.18 690.94 125.38 691.74 ;
    END
  END cfg_data[30]
  PIN cfg_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  126.62 690.94 126.82 691.74 ;
    END
  END cfg_data[31]
  PIN cfg_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  128.06 690.94 128.26 691.74 ;
    END
  END cfg_data[32]
  PIN cfg_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  129.5 690.94 129.7 691.74 ;
    END
  END cfg_data[33]
  PIN cfg_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  130.94 690.94 131.14 691.74 ;
    END
  END cfg_data[34]
  PIN cfg_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  132.38 690.94 132.58 691.74 ;
    END
  END cfg_data[35]
  PIN cfg_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  133.82 690.94 134.02 691.74 ;
    END
  END cfg_data[36]
  PIN cfg_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  135.26 690.94 135.46 691.74 ;
    END
  END cfg_data[37]
  PIN cfg_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  136.7 690.94 136.9 691.74 ;
    END
  END cfg_data[38]
  PIN cfg_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  138.14 690.94 138.34 691.74 ;
    END
  END cfg_data[39]
  PIN cfg_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  86.3 690.94 86.5 691.74 ;
    END
  END cfg_data[3]
  PIN cfg_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  139.58 690.94 139.78 691.74 ;
    END
  END cfg_data[40]
  PIN cfg_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  141.02 690.94 141.22 691.74 ;
    END
  END cfg_data[41]
  PIN cfg_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  142.46 690.94 142.66 691.74 ;
    END
  END cfg_data[42]
  PIN cfg_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  143.9 690.94 144.1 691.74 ;
    END
  END cfg_data[43]
  PIN cfg_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  145.34 690.94 145.54 691.74 ;
    END
  END cfg_data[44]
  PIN cfg_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  146.78 690.94 146.98 691.74 ;
    END
  END cfg_data[45]
  PIN cfg_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  148.22 690.94 148.42 691.74 ;
    END
  END cfg_data[46]
  PIN cfg_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  149.66 690.94 149.86 691.74 ;
    END
  END cfg_data[47]
  PIN cfg_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  151.1 690.94 151.3 691.74 ;
    END
  END cfg_data[48]
  PIN cfg_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  152.54 690.94 152.74 691.74 ;
    END
  END cfg_data[49]
  PIN cfg_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  87.74 690.94 87.94 691.74 ;
    END
  END cfg_data[4]
  PIN cfg_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  153.98 690.94 154.18 691.74 ;
    END
  END cfg_data[50]
  PIN cfg_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  155.42 690.94 155.62 691.74 ;
    END
  END cfg_data[51]
  PIN cfg_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  156.86 690.94 157.06 691.74 ;
    END
  END cfg_data[52]
  PIN cfg_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  158.3 690.94 158.5 691.74 ;
    END
  END cfg_data[53]
  PIN cfg_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  159.74 690.94 159.94 691.74 ;
    END
  END cfg_data[54]
  PIN cfg_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  161.18 690.94 161.38 691.74 ;
    END
  END cfg_data[55]
  PIN cfg_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  162.62 690.94 162.82 691.74 ;
    END
  END cfg_data[56]
  PIN cfg_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  164.06 690.94 164.26 691.74 ;
    END
  END cfg_data[57]
  PIN cfg_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  165.5 690.94 165.7 691.74 ;
    END
  END cfg_data[58]
  PIN cfg_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  166.94 690.94 167.14 691.74 ;
    END
  END cfg_data[59]
  PIN cfg_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  89.18 690.94 89.38 691.74 ;
    END
  END cfg_data[5]
  PIN cfg_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  168.38 690.94 168.58 691.74 ;
    END
  END cfg_data[60]
  PIN cfg_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  169.82 690.94 170.02 691.74 ;
    END
  END cfg_data[61]
  PIN cfg_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  171.26 690.94 171.46 691.74 ;
    END
  END cfg_data[62]
  PIN cfg_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  172.7 690.94 172.9 691.74 ;
    END
  END cfg_data[63]
  PIN cfg_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  90.62 690.94 90.82 691.74 ;
    END
  END cfg_data[6]
  PIN cfg_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  92.06 690.94 92.26 691.74 ;
    END
  END cfg_data[7]
  PIN cfg_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  93.5 690.94 93.7 691.74 ;
    END
  END cfg_data[8]
  PIN cfg_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  94.94 690.94 95.14 691.74 ;
    END
  END cfg_data[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  69.02 690.94 69.22 691.74 ;
    END
  END cfg_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.4508 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  67.58 690.94 67.78 691.74 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1092 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  15.74 690.94 15.94 691.74 ;
    END
  END rst_n
  PIN scan_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  12.86 690.94 13.06 691.74 ;
    END
  END scan_enable
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.7254 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  7.1 690.94 7.3 691.74 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.7254 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  8.54 690.94 8.74 691.74 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal2 ;
        RECT  9.98 690.94 10.18 691.74 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.7254 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  11.42 690.94 11.62 691.74 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  249.02 690.94 249.22 691.74 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal4 ;
        RECT  250.46 690.94 250.66 691.74 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal2 ;
        RECT  251.9 690.94 252.1 691.74 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7068 ;
    PORT
      LAYER Metal4 ;
        RECT  253.34 690.94 253.54 691.74 ;
    END
  END scan_out[3]
  PIN sum_beam[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  175.58 690.94 175.78 691.74 ;
    END
  END sum_beam[0]
  PIN sum_beam[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  177.02 690.94 177.22 691.74 ;
    END
  END sum_beam[1]
  PIN sum_beam[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  178.46 690.94 178.66 691.74 ;
    END
  END sum_beam[2]
  PIN sum_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  179.9 690.94 180.1 691.74 ;
    END
  END sum_data[0]
  PIN sum_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  194.3 690.94 194.5 691.74 ;
    END
  END sum_data[10]
  PIN sum_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  195.74 690.94 195.94 691.74 ;
    END
  END sum_data[11]
  PIN sum_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  197.18 690.94 197.38 691.74 ;
    END
  END sum_data[12]
  PIN sum_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  198.62 690.94 198.82 691.74 ;
    END
  END sum_data[13]
  PIN sum_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  200.06 690.94 200.26 691.74 ;
    END
  END sum_data[14]
  PIN sum_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  201.5 690.94 201.7 691.74 ;
    END
  END sum_data[15]
  PIN sum_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  202.94 690.94 203.14 691.74 ;
    END
  END sum_data[16]
  PIN sum_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  204.38 690.94 204.58 691.74 ;
    END
  END sum_data[17]
  PIN sum_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  205.82 690.94 206.02 691.74 ;
    END
  END sum_data[18]
  PIN sum_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  207.26 690.94 207.46 691.74 ;
    END
  END sum_data[19]
  PIN sum_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  181.34 690.94 181.54 691.74 ;
    END
  END sum_data[1]
  PIN sum_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  208.7 690.94 208.9 691.74 ;
    END
  END sum_data[20]
  PIN sum_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  210.14 690.94 210.34 691.74 ;
    END
  END sum_data[21]
  PIN sum_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  211.58 690.94 211.78 691.74 ;
    END
  END sum_data[22]
  PIN sum_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  213.02 690.94 213.22 691.74 ;
    END
  END sum_data[23]
  PIN sum_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  214.46 690.94 214.66 691.74 ;
    END
  END sum_data[24]
  PIN sum_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  215.9 690.94 216.1 691.74 ;
    END
  END sum_data[25]
  PIN sum_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  217.34 690.94 217.54 691.74 ;
    END
  END sum_data[26]
  PIN sum_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  218.78 690.94 218.98 691.74 ;
    END
  END sum_data[27]
  PIN sum_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  220.22 690.94 220.42 691.74 ;
    END
  END sum_data[28]
  PIN sum_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  221.66 690.94 221.86 691.74 ;
    END
  END sum_data[29]
  PIN sum_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  182.78 690.94 182.98 691.74 ;
    END
  END sum_data[2]
  PIN sum_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  223.1 690.94 223.3 691.74 ;
    END
  END sum_data[30]
  PIN sum_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  224.54 690.94 224.74 691.74 ;
    END
  END sum_data[31]
  PIN sum_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  225.98 690.94 226.18 691.74 ;
    END
  END sum_data[32]
  PIN sum_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  227.42 690.94 227.62 691.74 ;
    END
  END sum_data[33]
  PIN sum_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  228.86 690.94 229.06 691.74 ;
    END
  END sum_data[34]
  PIN sum_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  230.3 690.94 230.5 691.74 ;
    END
  END sum_data[35]
  PIN sum_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  231.74 690.94 231.94 691.74 ;
    END
  END sum_data[36]
  PIN sum_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  233.18 690.94 233.38 691.74 ;
    END
  END sum_data[37]
  PIN sum_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  234.62 690.94 234.82 691.74 ;
    END
  END sum_data[38]
  PIN sum_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  236.06 690.94 236.26 691.74 ;
    END
  END sum_data[39]
  PIN sum_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  184.22 690.94 184.42 691.74 ;
    END
  END sum_data[3]
  PIN sum_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  237.5 690.94 237.7 691.74 ;
    END
  END sum_data[40]
  PIN sum_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  238.94 690.94 239.14 691.74 ;
    END
  END sum_data[41]
  PIN sum_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  240.38 690.94 240.58 691.74 ;
    END
  END sum_data[42]
  PIN sum_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  241.82 690.94 242.02 691.74 ;
    END
  END sum_data[43]
  PIN sum_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  243.26 690.94 243.46 691.74 ;
    END
  END sum_data[44]
  PIN sum_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  244.7 690.94 244.9 691.74 ;
    END
  END sum_data[45]
  PIN sum_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  246.14 690.94 246.34 691.74 ;
    END
  END sum_data[46]
  PIN sum_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  247.58 690.94 247.78 691.74 ;
    END
  END sum_data[47]
  PIN sum_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  185.66 690.94 185.86 691.74 ;
    END
  END sum_data[4]
  PIN sum_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  187.1 690.94 187.3 691.74 ;
    END
  END sum_data[5]
  PIN sum_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  188.54 690.94 188.74 691.74 ;
    END
  END sum_data[6]
  PIN sum_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  189.98 690.94 190.18 691.74 ;
    END
  END sum_data[7]
  PIN sum_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  191.42 690.94 191.62 691.74 ;
    END
  END sum_data[8]
  PIN sum_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal4 ;
        RECT  192.86 690.94 193.06 691.74 ;
    END
  END sum_data[9]
  PIN sum_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 ;
    PORT
      LAYER Metal2 ;
        RECT  174.14 690.94 174.34 691.74 ;
    END
  END sum_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2132 ;
    ANTENNADIFFAREA 2.0154 ;
    PORT
      LAYER Metal4 ;
        RECT  14.3 690.94 14.5 691.74 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  924.5 690.1 926.7 691.74 ;
        RECT  924.5 0 926.7 1.64 ;
        RECT  924.5 0 926.7 691.74 ;
        RECT  848.9 690.1 851.1 691.74 ;
        RECT  848.9 0 851.1 1.64 ;
        RECT  848.9 0 851.1 691.74 ;
        RECT  773.3 690.1 775.5 691.74 ;
        RECT  773.3 0 775.5 1.64 ;
        RECT  773.3 0 775.5 691.74 ;
        RECT  697.7 690.1 699.9 691.74 ;
        RECT  697.7 0 699.9 1.64 ;
        RECT  697.7 0 699.9 691.74 ;
        RECT  622.1 690.1 624.3 691.74 ;
        RECT  622.1 0 624.3 1.64 ;
        RECT  622.1 0 624.3 691.74 ;
        RECT  546.5 690.1 548.7 691.74 ;
        RECT  546.5 0 548.7 1.64 ;
        RECT  546.5 0 548.7 691.74 ;
        RECT  470.9 690.1 473.1 691.74 ;
        RECT  470.9 0 473.1 1.64 ;
        RECT  470.9 0 473.1 691.74 ;
        RECT  395.3 690.1 397.5 691.74 ;
        RECT  395.3 0 397.5 1.64 ;
        RECT  395.3 0 397.5 691.74 ;
        RECT  319.7 690.1 321.9 691.74 ;
        RECT  319.7 0 321.9 1.64 ;
        RECT  319.7 0 321.9 691.74 ;
        RECT  244.1 690.1 246.3 691.74 ;
        RECT  244.1 0 246.3 1.64 ;
        RECT  244.1 0 246.3 691.74 ;
        RECT  168.5 690.1 170.7 691.74 ;
        RECT  168.5 0 170.7 1.64 ;
        RECT  168.5 0 170.7 691.74 ;
        RECT  92.9 690.1 95.1 691.74 ;
        RECT  92.9 0 95.1 1.64 ;
        RECT  92.9 0 95.1 691.74 ;
        RECT  17.3 690.1 19.5 691.74 ;
        RECT  17.3 0 19.5 1.64 ;
        RECT  17.3 0 19.5 691.74 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  962.3 690.1 964.5 691.74 ;
        RECT  962.3 0 964.5 1.64 ;
        RECT  962.3 0 964.5 691.74 ;
        RECT  886.7 690.1 888.9 691.74 ;
        RECT  886.7 0 888.9 1.64 ;
        RECT  886.7 0 888.9 691.74 ;
        RECT  811.1 690.1 813.3 691.74 ;
        RECT  811.1 0 813.3 1.64 ;
        RECT  811.1 0 813.3 691.74 ;
        RECT  735.5 690.1 737.7 691.74 ;
        RECT  735.5 0 737.7 1.64 ;
        RECT  735.5 0 737.7 691.74 ;
        RECT  659.9 690.1 662.1 691.74 ;
        RECT  659.9 0 662.1 1.64 ;
        RECT  659.9 0 662.1 691.74 ;
        RECT  584.3 690.1 586.5 691.74 ;
        RECT  584.3 0 586.5 1.64 ;
        RECT  584.3 0 586.5 691.74 ;
        RECT  508.7 690.1 510.9 691.74 ;
        RECT  508.7 0 510.9 1.64 ;
        RECT  508.7 0 510.9 691.74 ;
        RECT  433.1 690.1 435.3 691.74 ;
        RECT  433.1 0 435.3 1.64 ;
        RECT  433.1 0 435.3 691.74 ;
        RECT  357.5 690.1 359.7 691.74 ;
        RECT  357.5 0 359.7 1.64 ;
        RECT  357.5 0 359.7 691.74 ;
        RECT  281.9 690.1 284.1 691.74 ;
        RECT  281.9 0 284.1 1.64 ;
        RECT  281.9 0 284.1 691.74 ;
        RECT  206.3 690.1 208.5 691.74 ;
        RECT  206.3 0 208.5 1.64 ;
        RECT  206.3 0 208.5 691.74 ;
        RECT  130.7 690.1 132.9 691.74 ;
        RECT  130.7 0 132.9 1.64 ;
        RECT  130.7 0 132.9 691.74 ;
        RECT  55.1 690.1 57.3 691.74 ;
        RECT  55.1 0 57.3 1.64 ;
        RECT  55.1 0 57.3 691.74 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  4.655 0 999.36 691.74 ;
    LAYER Metal2 ;
     RECT  4.655 0 999.36 691.74 ;
    LAYER Metal3 ;
     RECT  4.655 0 999.36 691.74 ;
    LAYER Metal4 ;
     RECT  4.655 0 999.36 691.74 ;
    LAYER Metal5 ;
     RECT  4.655 0 999.36 691.74 ;
  END
END beam_partition
END LIBRARY
