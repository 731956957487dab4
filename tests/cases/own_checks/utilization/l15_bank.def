VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l15_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 33020 88020 ) ;
ROW ROW_0 asap7sc7p5t 19800 1080 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19800 1350 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 19800 1620 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 19800 1890 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 19800 2160 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 19800 2430 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 19800 2700 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 19800 2970 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 19800 3240 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 19800 3510 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 19800 3780 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 19800 4050 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 19800 4320 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 19800 4590 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 19800 4860 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 19800 5130 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 19800 5400 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 19800 5670 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 19800 5940 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 19800 6210 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 19800 6480 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 19800 6750 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 19800 7020 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 19800 7290 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 19800 7560 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 19800 7830 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 19800 8100 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 19800 8370 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 19800 8640 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 19800 8910 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 19800 9180 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 19800 9450 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 19800 9720 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 19800 9990 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 19800 10260 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 19800 10530 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 19800 10800 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 19800 11070 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 19800 11340 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 19800 11610 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 19800 11880 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 19800 12150 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 19800 12420 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 19800 12690 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 19800 12960 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 19800 13230 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 19800 13500 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 19800 13770 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 19800 14040 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 19800 14310 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 19800 14580 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 19800 14850 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 19800 15120 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 19800 15390 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 19800 15660 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 19800 15930 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 19800 16200 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 19800 16470 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 19800 16740 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 19800 17010 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 19800 17280 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 19800 17550 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 19800 17820 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 19800 18090 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 19800 18360 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 19800 18630 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 19800 18900 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 19800 19170 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 19800 19440 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 19800 19710 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 19800 19980 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 19800 20250 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 19800 20520 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 19800 20790 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 19800 21060 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 19800 21330 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 19800 21600 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 19800 21870 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 19800 22140 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 19800 22410 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 19800 22680 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 19800 22950 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 19800 23220 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 19800 23490 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 19800 23760 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 19800 24030 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 19800 24300 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 19800 24570 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 19800 24840 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 19800 25110 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 19800 25380 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 19800 25650 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 19800 25920 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 19800 26190 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 19800 26460 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 19800 26730 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 19800 27000 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 19800 27270 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 19800 27540 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 19800 27810 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 19800 28080 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 19800 28350 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 19800 28620 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 19800 28890 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 19800 29160 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 19800 29430 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 19800 29700 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 19800 29970 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 19800 30240 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 19800 30510 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 19800 30780 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 19800 31050 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 19800 31320 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 19800 31590 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 19800 31860 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 19800 32130 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 19800 32400 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 19800 32670 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 19800 32940 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 19800 33210 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 19800 33480 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 19800 33750 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 19800 34020 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 19800 34290 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 19800 34560 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 19800 34830 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 19800 35100 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 19800 35370 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 19800 35640 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 19800 35910 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 19800 36180 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 19800 36450 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 19800 36720 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 19800 36990 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 19800 37260 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 19800 37530 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 19800 37800 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 19800 38070 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 19800 38340 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 19800 38610 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 19800 38880 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 19800 39150 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 19800 39420 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 19800 39690 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 19800 39960 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 19800 40230 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 19800 40500 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 19800 40770 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 19800 41040 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 19800 41310 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 19800 41580 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 19800 41850 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 19800 42120 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 19800 42390 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 19800 42660 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 19800 42930 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 19800 43200 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 19800 43470 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 19800 43740 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 19800 44010 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 19800 44280 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 19800 44550 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 19800 44820 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 19800 45090 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 19800 45360 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 19800 45630 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 19800 45900 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 19800 46170 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 19800 46440 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 19800 46710 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 19800 46980 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 19800 47250 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 19800 47520 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 19800 47790 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 19800 48060 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 19800 48330 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 19800 48600 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 19800 48870 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 19800 49140 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 19800 49410 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 19800 49680 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 19800 49950 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 19800 50220 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 19800 50490 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 19800 50760 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 19800 51030 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 19800 51300 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 19800 51570 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 19800 51840 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 19800 52110 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 19800 52380 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 19800 52650 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 19800 52920 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 19800 53190 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 19800 53460 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 19800 53730 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 19800 54000 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 19800 54270 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 19800 54540 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 19800 54810 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 19800 55080 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 19800 55350 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 19800 55620 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 19800 55890 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 19800 56160 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 19800 56430 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 19800 56700 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 19800 56970 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 19800 57240 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 19800 57510 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 19800 57780 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 19800 58050 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 19800 58320 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 19800 58590 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 19800 58860 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 19800 59130 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 19800 59400 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 19800 59670 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 19800 59940 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 19800 60210 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 19800 60480 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 19800 60750 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 19800 61020 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 19800 61290 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 19800 61560 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 19800 61830 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 19800 62100 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 19800 62370 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 19800 62640 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 19800 62910 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 19800 63180 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 19800 63450 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 19800 63720 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 19800 63990 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 19800 64260 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 19800 64530 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 19800 64800 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 19800 65070 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 19800 65340 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 19800 65610 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 19800 65880 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 19800 66150 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 19800 66420 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 19800 66690 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 19800 66960 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 19800 67230 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 19800 67500 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 19800 67770 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 19800 68040 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 19800 68310 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 19800 68580 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 19800 68850 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 19800 69120 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 19800 69390 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 19800 69660 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 19800 69930 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 19800 70200 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 19800 70470 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 19800 70740 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 19800 71010 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 19800 71280 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 19800 71550 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 19800 71820 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 19800 72090 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 19800 72360 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 19800 72630 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 19800 72900 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 19800 73170 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 19800 73440 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 19800 73710 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 19800 73980 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 19800 74250 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 19800 74520 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 19800 74790 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 19800 75060 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 19800 75330 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 19800 75600 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 19800 75870 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 19800 76140 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 19800 76410 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 19800 76680 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 19800 76950 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 19800 77220 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 19800 77490 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 19800 77760 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 19800 78030 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 19800 78300 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 19800 78570 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 19800 78840 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 19800 79110 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 19800 79380 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 19800 79650 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 19800 79920 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 19800 80190 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 19800 80460 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 19800 80730 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 19800 81000 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 19800 81270 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 19800 81540 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 19800 81810 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 19800 82080 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 19800 82350 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 19800 82620 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 19800 82890 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 19800 83160 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 19800 83430 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 19800 83700 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 19800 83970 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 19800 84240 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 19800 84510 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 19800 84780 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 19800 85050 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 19800 85320 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 19800 85590 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 19800 85860 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 19800 86130 N DO 224 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 19800 86400 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 19800 86670 N DO 224 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_data0.u_macro fakeram_256x128 + FIXED ( 1080 2016 ) FN ;
    - req_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 1080 ) FS ;
    - req_buffer BUFx2_ASAP7_75t_R + PLACED ( 21006 1080 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 19818 1080 ) FS ;
END COMPONENTS
END DESIGN
