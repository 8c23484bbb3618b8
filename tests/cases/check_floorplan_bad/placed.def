VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86000 112000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 24840 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25110 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 25380 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 25650 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 25920 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 26190 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 540 26460 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 540 26730 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 540 27000 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 540 27270 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 540 27540 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 540 27810 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 540 28080 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 540 28350 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 540 28620 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 540 28890 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 540 29160 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 540 29430 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 540 29700 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 540 29970 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 540 30240 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 540 30510 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 540 30780 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 540 31050 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 540 31320 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 540 31590 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 540 31860 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 540 32130 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 540 32400 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 540 32670 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 540 32940 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 540 33210 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 540 33480 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 540 33750 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 540 34020 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 540 34290 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 540 34560 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 540 34830 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 540 35100 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 540 35370 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 540 35640 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 540 35910 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 540 36180 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 540 36450 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 540 36720 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 540 36990 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 540 37260 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 540 37530 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 540 37800 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 540 38070 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 540 38340 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 540 38610 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 540 38880 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 540 39150 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 540 39420 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 540 39690 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 540 39960 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 540 40230 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 540 40500 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 540 40770 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 540 41040 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 540 41310 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 540 41580 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 540 41850 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 540 42120 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 540 42390 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 540 42660 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 540 42930 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 540 43200 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 540 43470 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 540 43740 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 540 44010 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 540 44280 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 540 44550 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 540 44820 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 540 45090 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 540 45360 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 540 45630 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 540 45900 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 540 46170 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 540 46440 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 540 46710 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 540 46980 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 540 47250 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 540 47520 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 540 47790 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 540 48060 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 540 48330 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 540 48600 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 540 48870 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 540 49140 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 540 49410 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 540 49680 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 540 49950 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 540 50220 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 540 50490 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 540 50760 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 540 51030 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 540 51300 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 540 51570 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 540 51840 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 540 52110 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 540 52380 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 540 52650 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 540 52920 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 540 53190 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 540 53460 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 540 53730 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 540 54000 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 540 54270 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 540 54540 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 540 54810 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 540 55080 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 540 55350 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 540 55620 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 540 55890 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 540 56160 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 540 56430 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 540 56700 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 540 56970 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 540 57240 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 540 57510 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 540 57780 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 540 58050 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 540 58320 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 540 58590 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 540 58860 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 540 59130 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 540 59400 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 540 59670 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 540 59940 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 540 60210 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 540 60480 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 540 60750 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 540 61020 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 540 61290 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 540 61560 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 540 61830 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 540 62100 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 540 62370 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 540 62640 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 540 62910 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 540 63180 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 540 63450 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 540 63720 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 540 63990 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 540 64260 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 540 64530 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 540 64800 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 540 65070 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 540 65340 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 540 65610 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 540 65880 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 540 66150 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 540 66420 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 540 66690 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 540 66960 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 540 67230 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 540 67500 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 540 67770 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 540 68040 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 540 68310 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 540 68580 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 540 68850 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 540 69120 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 540 69390 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 540 69660 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 540 69930 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 540 70200 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 540 70470 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 540 70740 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 540 71010 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 540 71280 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 540 71550 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 540 71820 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 540 72090 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 540 72360 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 540 72630 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 540 72900 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 540 73170 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 540 73440 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 540 73710 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 540 73980 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 540 74250 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 540 74520 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 540 74790 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 540 75060 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 540 75330 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 540 75600 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 540 75870 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 540 76140 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 540 76410 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 540 76680 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 540 76950 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 540 77220 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 540 77490 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 540 77760 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 540 78030 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 540 78300 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 540 78570 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 540 78840 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 540 79110 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 540 79380 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 540 79650 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 540 79920 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 540 80190 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 540 80460 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 540 80730 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 540 81000 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 540 81270 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 540 81540 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 540 81810 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 540 82080 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 540 82350 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 540 82620 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 540 82890 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 540 83160 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 540 83430 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 540 83700 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 540 83970 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 540 84240 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 540 84510 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 540 84780 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 540 85050 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 540 85320 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 540 85590 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 540 85860 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 540 86130 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 540 86400 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 540 86670 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 540 86940 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 540 87210 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 540 87480 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 540 87750 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 540 88020 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 540 88290 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 540 88560 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 540 88830 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 540 89100 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 540 89370 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 540 89640 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 540 89910 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 540 90180 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 540 90450 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 540 90720 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 540 90990 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 540 91260 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 540 91530 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 540 91800 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 540 92070 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 540 92340 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 540 92610 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 540 92880 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 540 93150 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 540 93420 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 540 93690 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 540 93960 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 540 94230 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 540 94500 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 540 94770 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 540 95040 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 540 95310 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 540 95580 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 540 95850 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 540 96120 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 540 96390 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 540 96660 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 540 96930 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 540 97200 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 540 97470 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 540 97740 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 540 98010 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 540 98280 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 540 98550 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 540 98820 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 540 99090 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 540 99360 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 540 99630 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 540 99900 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 540 100170 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 540 100440 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 540 100710 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 540 100980 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 540 101250 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 540 101520 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 540 101790 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 540 102060 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 540 102330 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 540 102600 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 540 102870 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 540 103140 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 540 103410 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 540 103680 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 540 103950 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 540 104220 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 540 104490 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 540 104760 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 540 105030 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 540 105300 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 540 105570 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 540 105840 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 540 106110 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 540 106380 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 540 106650 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 540 106920 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 540 107190 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 540 107460 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 540 107730 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 540 108000 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 540 108270 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 540 108540 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 540 108810 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 540 109080 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 540 109350 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 540 109620 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 540 109890 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 540 110160 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 540 110430 FS DO 1572 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 540 110700 N DO 1572 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 540 110970 FS DO 1572 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1074 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1399 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1074 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1399 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1074 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1399 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1344 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1750 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1791 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1750 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1792 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2333 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2388 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2333 STEP 48 LAYER M4 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3111 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 415 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 414 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 414 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2389 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3111 STEP 36 LAYER M1 ;
COMPONENTS 10 ;
    - i0 INVx1_ASAP7_75t_L + PLACED ( 38000 540 ) N ;
    - i1 INVx1_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
    - i2 INVx1_ASAP7_75t_L + PLACED ( 42000 540 ) N ;
    - i3 INVx1_ASAP7_75t_L + PLACED ( 44000 540 ) N ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 34000 540 ) N ;
    - r3 SDFHx1_ASAP7_75t_L + PLACED ( 36000 540 ) N ;
    - u_lte_u_port_u_ring fakeram_256x128 + FIXED ( 540 540 ) N ;
    - u_nr_u_port_u_ring fakeram_256x128 + FIXED ( 66000 540 ) N ;
END COMPONENTS
PINS 18 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 84108 ) N ;
    - dfe_data[0] + NET dfe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30348 42 ) N ;
    - dfe_data[1] + NET dfe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32364 42 ) N ;
    - dfe_data[2] + NET dfe_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34380 42 ) N ;
    - dfe_data[3] + NET dfe_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36396 42 ) N ;
    - dmd_lte_data[0] + NET dmd_lte_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38124 42 ) N ;
    - dmd_lte_data[1] + NET dmd_lte_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40140 42 ) N ;
    - dmd_lte_data[2] + NET dmd_lte_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42156 42 ) N ;
    - dmd_lte_data[3] + NET dmd_lte_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44076 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30732 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30540 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 876 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 972 42 ) N ;
    - scan_out[0] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33324 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1068 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1164 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1260 42 ) N ;
END PINS
NETS 21 ;
    - core_clk ( PIN core_clk ) ( u_nr_u_port_u_ring clk ) ( u_lte_u_port_u_ring clk ) ( r3 CLK ) ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - dfe_data[0] ( PIN dfe_data[0] ) ( r0 D ) + USE SIGNAL ;
    - dfe_data[1] ( PIN dfe_data[1] ) ( r1 D ) + USE SIGNAL ;
    - dfe_data[2] ( PIN dfe_data[2] ) ( r2 D ) + USE SIGNAL ;
    - dfe_data[3] ( PIN dfe_data[3] ) ( r3 D ) + USE SIGNAL ;
    - dmd_lte_data[0] ( PIN dmd_lte_data[0] ) ( i0 Y ) + USE SIGNAL ;
    - dmd_lte_data[1] ( PIN dmd_lte_data[1] ) ( i1 Y ) + USE SIGNAL ;
    - dmd_lte_data[2] ( PIN dmd_lte_data[2] ) ( i2 Y ) + USE SIGNAL ;
    - dmd_lte_data[3] ( PIN dmd_lte_data[3] ) ( i3 Y ) + USE SIGNAL ;
    - q[0] ( r1 SI ) ( r0 QN ) ( i0 A ) + USE SIGNAL ;
    - q[1] ( PIN scan_out[0] ) ( r1 QN ) ( i1 A ) + USE SIGNAL ;
    - q[2] ( r2 QN ) ( i2 A ) + USE SIGNAL ;
    - q[3] ( r3 QN ) ( i3 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r3 SE ) ( r2 SE ) ( r1 SE ) ( r0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
