VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bergamot_sdhc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 355050 71550 ) ;
ROW ROW_0 asap7sc7p5t 2700 1350 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 1620 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2700 1890 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2700 2160 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2700 2430 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2700 2700 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2700 2970 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2700 3240 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2700 3510 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2700 3780 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2700 4050 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2700 4320 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2700 4590 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2700 4860 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2700 5130 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2700 5400 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2700 5670 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2700 5940 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2700 6210 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2700 6480 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2700 6750 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2700 7020 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2700 7290 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2700 7560 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2700 7830 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2700 8100 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2700 8370 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2700 8640 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2700 8910 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2700 9180 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2700 9450 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2700 9720 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2700 9990 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2700 10260 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2700 10530 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2700 10800 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2700 11070 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2700 11340 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2700 11610 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2700 11880 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2700 12150 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2700 12420 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2700 12690 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2700 12960 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2700 13230 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2700 13500 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2700 13770 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2700 14040 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2700 14310 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2700 14580 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2700 14850 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2700 15120 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2700 15390 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2700 15660 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2700 15930 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2700 16200 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2700 16470 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2700 16740 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2700 17010 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2700 17280 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2700 17550 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2700 17820 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2700 18090 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2700 18360 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2700 18630 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2700 18900 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2700 19170 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2700 19440 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2700 19710 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2700 19980 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2700 20250 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2700 20520 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2700 20790 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2700 21060 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2700 21330 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2700 21600 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2700 21870 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2700 22140 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2700 22410 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2700 22680 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2700 22950 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2700 23220 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2700 23490 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2700 23760 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2700 24030 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2700 24300 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2700 24570 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2700 24840 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2700 25110 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2700 25380 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2700 25650 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2700 25920 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2700 26190 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2700 26460 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2700 26730 N DO 6475 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2700 27000 FS DO 6475 BY 1 STEP 54 0 ;
ROW ROW_97_1 asap7sc7p5t 2700 27540 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_98_1 asap7sc7p5t 2700 27810 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_99_1 asap7sc7p5t 2700 28080 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_100_1 asap7sc7p5t 2700 28350 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_101_1 asap7sc7p5t 2700 28620 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_102_1 asap7sc7p5t 2700 28890 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_103_1 asap7sc7p5t 2700 29160 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_104_1 asap7sc7p5t 2700 29430 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_105_1 asap7sc7p5t 2700 29700 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_106_1 asap7sc7p5t 2700 29970 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_107_1 asap7sc7p5t 2700 30240 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_108_1 asap7sc7p5t 2700 30510 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_109_1 asap7sc7p5t 2700 30780 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_110_1 asap7sc7p5t 2700 31050 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_111_1 asap7sc7p5t 2700 31320 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_112_1 asap7sc7p5t 2700 31590 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_113_1 asap7sc7p5t 2700 31860 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_114_1 asap7sc7p5t 2700 32130 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_115_1 asap7sc7p5t 2700 32400 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_116_1 asap7sc7p5t 2700 32670 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_117_1 asap7sc7p5t 2700 32940 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_118_1 asap7sc7p5t 2700 33210 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_119_1 asap7sc7p5t 2700 33480 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_120_1 asap7sc7p5t 2700 33750 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_121_1 asap7sc7p5t 2700 34020 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_122_1 asap7sc7p5t 2700 34290 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_123_1 asap7sc7p5t 2700 34560 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_124_1 asap7sc7p5t 2700 34830 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_125_1 asap7sc7p5t 2700 35100 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_126_1 asap7sc7p5t 2700 35370 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_127_1 asap7sc7p5t 2700 35640 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_128_1 asap7sc7p5t 2700 35910 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_129_1 asap7sc7p5t 2700 36180 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_130_1 asap7sc7p5t 2700 36450 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_131_1 asap7sc7p5t 2700 36720 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_132_1 asap7sc7p5t 2700 36990 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_133_1 asap7sc7p5t 2700 37260 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_134_1 asap7sc7p5t 2700 37530 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_135_1 asap7sc7p5t 2700 37800 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_136_1 asap7sc7p5t 2700 38070 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_137_1 asap7sc7p5t 2700 38340 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_138_1 asap7sc7p5t 2700 38610 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_139_1 asap7sc7p5t 2700 38880 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_140_1 asap7sc7p5t 2700 39150 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_141_1 asap7sc7p5t 2700 39420 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_142_1 asap7sc7p5t 2700 39690 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_143_1 asap7sc7p5t 2700 39960 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_144_1 asap7sc7p5t 2700 40230 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_145_1 asap7sc7p5t 2700 40500 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_146_1 asap7sc7p5t 2700 40770 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_147_1 asap7sc7p5t 2700 41040 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_148_1 asap7sc7p5t 2700 41310 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_149_1 asap7sc7p5t 2700 41580 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_150_1 asap7sc7p5t 2700 41850 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_151_1 asap7sc7p5t 2700 42120 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_152_1 asap7sc7p5t 2700 42390 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_153_1 asap7sc7p5t 2700 42660 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_154_1 asap7sc7p5t 2700 42930 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_155_1 asap7sc7p5t 2700 43200 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_156_1 asap7sc7p5t 2700 43470 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_157_1 asap7sc7p5t 2700 43740 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_158_1 asap7sc7p5t 2700 44010 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_159_1 asap7sc7p5t 2700 44280 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_160_1 asap7sc7p5t 2700 44550 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_161_1 asap7sc7p5t 2700 44820 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_162_1 asap7sc7p5t 2700 45090 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_163_1 asap7sc7p5t 2700 45360 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_164_1 asap7sc7p5t 2700 45630 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_165_1 asap7sc7p5t 2700 45900 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_166_1 asap7sc7p5t 2700 46170 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_167_1 asap7sc7p5t 2700 46440 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_168_1 asap7sc7p5t 2700 46710 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_169_1 asap7sc7p5t 2700 46980 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_170_1 asap7sc7p5t 2700 47250 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_171_1 asap7sc7p5t 2700 47520 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_172_1 asap7sc7p5t 2700 47790 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_173_1 asap7sc7p5t 2700 48060 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_174_1 asap7sc7p5t 2700 48330 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_175_1 asap7sc7p5t 2700 48600 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_176_1 asap7sc7p5t 2700 48870 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_177_1 asap7sc7p5t 2700 49140 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_178_1 asap7sc7p5t 2700 49410 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_179_1 asap7sc7p5t 2700 49680 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_180_1 asap7sc7p5t 2700 49950 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_181_1 asap7sc7p5t 2700 50220 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_182_1 asap7sc7p5t 2700 50490 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_183_1 asap7sc7p5t 2700 50760 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_184_1 asap7sc7p5t 2700 51030 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_185_1 asap7sc7p5t 2700 51300 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_186_1 asap7sc7p5t 2700 51570 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_187_1 asap7sc7p5t 2700 51840 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_188_1 asap7sc7p5t 2700 52110 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_189_1 asap7sc7p5t 2700 52380 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_190_1 asap7sc7p5t 2700 52650 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_191_1 asap7sc7p5t 2700 52920 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_192_1 asap7sc7p5t 2700 53190 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_193_1 asap7sc7p5t 2700 53460 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_194_1 asap7sc7p5t 2700 53730 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_195_1 asap7sc7p5t 2700 54000 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_196_1 asap7sc7p5t 2700 54270 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_197_1 asap7sc7p5t 2700 54540 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_198_1 asap7sc7p5t 2700 54810 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_199_1 asap7sc7p5t 2700 55080 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_200_1 asap7sc7p5t 2700 55350 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_201_1 asap7sc7p5t 2700 55620 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_202_1 asap7sc7p5t 2700 55890 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_203_1 asap7sc7p5t 2700 56160 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_204_1 asap7sc7p5t 2700 56430 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_205_1 asap7sc7p5t 2700 56700 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_206_1 asap7sc7p5t 2700 56970 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_207_1 asap7sc7p5t 2700 57240 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_208_1 asap7sc7p5t 2700 57510 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_209_1 asap7sc7p5t 2700 57780 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_210_1 asap7sc7p5t 2700 58050 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_211_1 asap7sc7p5t 2700 58320 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_212_1 asap7sc7p5t 2700 58590 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_213_1 asap7sc7p5t 2700 58860 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_214_1 asap7sc7p5t 2700 59130 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_215_1 asap7sc7p5t 2700 59400 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_216_1 asap7sc7p5t 2700 59670 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_217_1 asap7sc7p5t 2700 59940 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_218_1 asap7sc7p5t 2700 60210 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_219_1 asap7sc7p5t 2700 60480 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_220_1 asap7sc7p5t 2700 60750 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_221_1 asap7sc7p5t 2700 61020 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_222_1 asap7sc7p5t 2700 61290 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_223_1 asap7sc7p5t 2700 61560 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_224_1 asap7sc7p5t 2700 61830 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_225_1 asap7sc7p5t 2700 62100 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_226_1 asap7sc7p5t 2700 62370 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_227_1 asap7sc7p5t 2700 62640 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_228_1 asap7sc7p5t 2700 62910 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_229_1 asap7sc7p5t 2700 63180 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_230_1 asap7sc7p5t 2700 63450 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_231_1 asap7sc7p5t 2700 63720 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_232_1 asap7sc7p5t 2700 63990 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_233_1 asap7sc7p5t 2700 64260 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_234_1 asap7sc7p5t 2700 64530 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_235_1 asap7sc7p5t 2700 64800 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_236_1 asap7sc7p5t 2700 65070 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_237_1 asap7sc7p5t 2700 65340 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_238_1 asap7sc7p5t 2700 65610 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_239_1 asap7sc7p5t 2700 65880 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_240_1 asap7sc7p5t 2700 66150 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_241_1 asap7sc7p5t 2700 66420 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_242_1 asap7sc7p5t 2700 66690 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_243_1 asap7sc7p5t 2700 66960 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_244_1 asap7sc7p5t 2700 67230 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_245_1 asap7sc7p5t 2700 67500 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_246_1 asap7sc7p5t 2700 67770 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_247_1 asap7sc7p5t 2700 68040 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_248_1 asap7sc7p5t 2700 68310 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_249_1 asap7sc7p5t 2700 68580 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_250_1 asap7sc7p5t 2700 68850 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_251_1 asap7sc7p5t 2700 69120 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_252_1 asap7sc7p5t 2700 69390 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_253_1 asap7sc7p5t 2700 69660 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_254_1 asap7sc7p5t 2700 69930 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_255_1 asap7sc7p5t 2700 70200 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_256_1 asap7sc7p5t 2700 70470 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_257_1 asap7sc7p5t 2700 70740 FS DO 1814 BY 1 STEP 54 0 ;
ROW ROW_258_1 asap7sc7p5t 2700 71010 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_96_1 asap7sc7p5t 2700 27270 N DO 1814 BY 1 STEP 54 0 ;
ROW ROW_96_9 asap7sc7p5t 290466 27270 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_97_9 asap7sc7p5t 290466 27540 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_98_9 asap7sc7p5t 290466 27810 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_99_9 asap7sc7p5t 290466 28080 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_100_9 asap7sc7p5t 290466 28350 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_101_9 asap7sc7p5t 290466 28620 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_102_9 asap7sc7p5t 290466 28890 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_103_9 asap7sc7p5t 290466 29160 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_104_9 asap7sc7p5t 290466 29430 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_105_9 asap7sc7p5t 290466 29700 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_106_9 asap7sc7p5t 290466 29970 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_107_9 asap7sc7p5t 290466 30240 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_108_9 asap7sc7p5t 290466 30510 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_109_9 asap7sc7p5t 290466 30780 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_110_9 asap7sc7p5t 290466 31050 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_111_9 asap7sc7p5t 290466 31320 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_112_9 asap7sc7p5t 290466 31590 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_113_9 asap7sc7p5t 290466 31860 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_114_9 asap7sc7p5t 290466 32130 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_115_9 asap7sc7p5t 290466 32400 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_116_9 asap7sc7p5t 290466 32670 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_117_9 asap7sc7p5t 290466 32940 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_118_9 asap7sc7p5t 290466 33210 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_119_9 asap7sc7p5t 290466 33480 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_120_9 asap7sc7p5t 290466 33750 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_121_9 asap7sc7p5t 290466 34020 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_122_9 asap7sc7p5t 290466 34290 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_123_9 asap7sc7p5t 290466 34560 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_124_9 asap7sc7p5t 290466 34830 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_125_9 asap7sc7p5t 290466 35100 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_126_9 asap7sc7p5t 290466 35370 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_127_9 asap7sc7p5t 290466 35640 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_128_9 asap7sc7p5t 290466 35910 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_129_9 asap7sc7p5t 290466 36180 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_130_9 asap7sc7p5t 290466 36450 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_131_9 asap7sc7p5t 290466 36720 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_132_9 asap7sc7p5t 290466 36990 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_133_9 asap7sc7p5t 290466 37260 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_134_9 asap7sc7p5t 290466 37530 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_135_9 asap7sc7p5t 290466 37800 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_136_9 asap7sc7p5t 290466 38070 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_137_9 asap7sc7p5t 290466 38340 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_138_9 asap7sc7p5t 290466 38610 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_139_9 asap7sc7p5t 290466 38880 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_140_9 asap7sc7p5t 290466 39150 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_141_9 asap7sc7p5t 290466 39420 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_142_9 asap7sc7p5t 290466 39690 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_143_9 asap7sc7p5t 290466 39960 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_144_9 asap7sc7p5t 290466 40230 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_145_9 asap7sc7p5t 290466 40500 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_146_9 asap7sc7p5t 290466 40770 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_147_9 asap7sc7p5t 290466 41040 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_148_9 asap7sc7p5t 290466 41310 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_149_9 asap7sc7p5t 290466 41580 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_150_9 asap7sc7p5t 290466 41850 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_151_9 asap7sc7p5t 290466 42120 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_152_9 asap7sc7p5t 290466 42390 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_153_9 asap7sc7p5t 290466 42660 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_154_9 asap7sc7p5t 290466 42930 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_155_9 asap7sc7p5t 290466 43200 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_156_9 asap7sc7p5t 290466 43470 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_157_9 asap7sc7p5t 290466 43740 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_158_9 asap7sc7p5t 290466 44010 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_159_9 asap7sc7p5t 290466 44280 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_160_9 asap7sc7p5t 290466 44550 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_161_9 asap7sc7p5t 290466 44820 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_162_9 asap7sc7p5t 290466 45090 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_163_9 asap7sc7p5t 290466 45360 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_164_9 asap7sc7p5t 290466 45630 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_165_9 asap7sc7p5t 290466 45900 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_166_9 asap7sc7p5t 290466 46170 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_167_9 asap7sc7p5t 290466 46440 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_168_9 asap7sc7p5t 290466 46710 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_169_9 asap7sc7p5t 290466 46980 FS DO 1146 BY 1 STEP 54 0 ;
ROW ROW_170_9 asap7sc7p5t 290466 47250 N DO 1146 BY 1 STEP 54 0 ;
ROW ROW_171_10 asap7sc7p5t 311202 47520 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_172_10 asap7sc7p5t 311202 47790 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_173_10 asap7sc7p5t 311202 48060 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_174_10 asap7sc7p5t 311202 48330 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_175_10 asap7sc7p5t 311202 48600 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_176_10 asap7sc7p5t 311202 48870 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_177_10 asap7sc7p5t 311202 49140 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_178_10 asap7sc7p5t 311202 49410 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_179_10 asap7sc7p5t 311202 49680 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_180_10 asap7sc7p5t 311202 49950 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_181_10 asap7sc7p5t 311202 50220 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_182_10 asap7sc7p5t 311202 50490 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_183_10 asap7sc7p5t 311202 50760 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_184_10 asap7sc7p5t 311202 51030 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_185_10 asap7sc7p5t 311202 51300 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_186_10 asap7sc7p5t 311202 51570 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_187_10 asap7sc7p5t 311202 51840 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_188_10 asap7sc7p5t 311202 52110 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_189_10 asap7sc7p5t 311202 52380 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_190_10 asap7sc7p5t 311202 52650 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_191_10 asap7sc7p5t 311202 52920 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_192_10 asap7sc7p5t 311202 53190 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_193_10 asap7sc7p5t 311202 53460 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_194_10 asap7sc7p5t 311202 53730 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_195_10 asap7sc7p5t 311202 54000 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_196_10 asap7sc7p5t 311202 54270 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_197_10 asap7sc7p5t 311202 54540 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_198_10 asap7sc7p5t 311202 54810 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_199_10 asap7sc7p5t 311202 55080 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_200_10 asap7sc7p5t 311202 55350 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_201_10 asap7sc7p5t 311202 55620 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_202_10 asap7sc7p5t 311202 55890 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_203_10 asap7sc7p5t 311202 56160 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_204_10 asap7sc7p5t 311202 56430 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_205_10 asap7sc7p5t 311202 56700 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_206_10 asap7sc7p5t 311202 56970 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_207_10 asap7sc7p5t 311202 57240 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_208_10 asap7sc7p5t 311202 57510 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_209_10 asap7sc7p5t 311202 57780 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_210_10 asap7sc7p5t 311202 58050 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_211_10 asap7sc7p5t 311202 58320 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_212_10 asap7sc7p5t 311202 58590 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_213_10 asap7sc7p5t 311202 58860 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_214_10 asap7sc7p5t 311202 59130 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_215_10 asap7sc7p5t 311202 59400 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_216_10 asap7sc7p5t 311202 59670 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_217_10 asap7sc7p5t 311202 59940 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_218_10 asap7sc7p5t 311202 60210 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_219_10 asap7sc7p5t 311202 60480 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_220_10 asap7sc7p5t 311202 60750 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_221_10 asap7sc7p5t 311202 61020 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_222_10 asap7sc7p5t 311202 61290 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_223_10 asap7sc7p5t 311202 61560 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_224_10 asap7sc7p5t 311202 61830 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_225_10 asap7sc7p5t 311202 62100 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_226_10 asap7sc7p5t 311202 62370 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_227_10 asap7sc7p5t 311202 62640 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_228_10 asap7sc7p5t 311202 62910 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_229_10 asap7sc7p5t 311202 63180 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_230_10 asap7sc7p5t 311202 63450 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_231_10 asap7sc7p5t 311202 63720 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_232_10 asap7sc7p5t 311202 63990 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_233_10 asap7sc7p5t 311202 64260 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_234_10 asap7sc7p5t 311202 64530 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_235_10 asap7sc7p5t 311202 64800 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_236_10 asap7sc7p5t 311202 65070 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_237_10 asap7sc7p5t 311202 65340 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_238_10 asap7sc7p5t 311202 65610 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_239_10 asap7sc7p5t 311202 65880 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_240_10 asap7sc7p5t 311202 66150 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_241_10 asap7sc7p5t 311202 66420 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_242_10 asap7sc7p5t 311202 66690 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_243_10 asap7sc7p5t 311202 66960 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_244_10 asap7sc7p5t 311202 67230 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_245_10 asap7sc7p5t 311202 67500 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_246_10 asap7sc7p5t 311202 67770 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_247_10 asap7sc7p5t 311202 68040 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_248_10 asap7sc7p5t 311202 68310 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_249_10 asap7sc7p5t 311202 68580 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_250_10 asap7sc7p5t 311202 68850 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_251_10 asap7sc7p5t 311202 69120 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_252_10 asap7sc7p5t 311202 69390 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_253_10 asap7sc7p5t 311202 69660 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_254_10 asap7sc7p5t 311202 69930 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_255_10 asap7sc7p5t 311202 70200 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_256_10 asap7sc7p5t 311202 70470 N DO 762 BY 1 STEP 54 0 ;
ROW ROW_257_10 asap7sc7p5t 311202 70740 FS DO 762 BY 1 STEP 54 0 ;
ROW ROW_258_10 asap7sc7p5t 311202 71010 N DO 762 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_desc_buf.u_sram.u_macro fakeram7_128x64 + FIXED ( 292460 49680 ) FN ;
    - u_slot0.u_buf.u_bank0_hi.u_macro fakeram_256x64 + FIXED ( 129420 29280 ) N ;
    - u_slot0.u_buf.u_bank0_lo.u_macro fakeram_256x64 + FIXED ( 102700 29280 ) FN ;
    - u_slot0.u_buf.u_bank1_hi.u_macro fakeram_256x64 + FIXED ( 176860 29280 ) FN ;
    - u_slot0.u_buf.u_bank1_lo.u_macro fakeram_256x64 + FIXED ( 150140 29280 ) FN ;
    - u_slot1.u_buf.u_bank0_hi.u_macro fakeram_256x64 + FIXED ( 224300 29280 ) N ;
    - u_slot1.u_buf.u_bank0_lo.u_macro fakeram_256x64 + FIXED ( 197580 29280 ) FN ;
    - u_slot1.u_buf.u_bank1_hi.u_macro fakeram_256x64 + FIXED ( 271740 29280 ) N ;
    - u_slot1.u_buf.u_bank1_lo.u_macro fakeram_256x64 + FIXED ( 245020 29280 ) FN ;
END COMPONENTS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 119420 27280 ) ( 129420 71280 ) ;
    - PLACEMENT RECT ( 166860 27280 ) ( 176860 71280 ) ;
    - PLACEMENT RECT ( 214300 27280 ) ( 224300 71280 ) ;
    - PLACEMENT RECT ( 261740 27280 ) ( 271740 71280 ) ;
END BLOCKAGES
END DESIGN
