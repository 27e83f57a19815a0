VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 761 ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - cell_7 INVx1_ASAP7_75t_R + PLACED ( 378 0 ) N ;
    - cell_8 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - cell_10 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - cell_11 INVx1_ASAP7_75t_R + PLACED ( 594 0 ) N ;
    - cell_12 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - cell_13 INVx1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - cell_14 INVx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - cell_15 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - cell_16 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - cell_17 INVx1_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - cell_18 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - cell_19 INVx1_ASAP7_75t_R + PLACED ( 1026 0 ) N ;
    - cell_20 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - cell_21 INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - cell_22 INVx1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - cell_23 INVx1_ASAP7_75t_R + PLACED ( 1242 0 ) N ;
    - cell_24 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - cell_25 INVx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - cell_26 INVx1_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - cell_27 INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - cell_28 INVx1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - cell_29 INVx1_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - cell_30 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - cell_31 INVx1_ASAP7_75t_R + PLACED ( 1674 0 ) N ;
    - cell_32 INVx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - cell_33 INVx1_ASAP7_75t_R + PLACED ( 1782 0 ) N ;
    - cell_34 INVx1_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
    - cell_35 INVx1_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
    - cell_36 INVx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - cell_37 INVx1_ASAP7_75t_R + PLACED ( 1998 0 ) N ;
    - cell_38 INVx1_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
    - cell_39 INVx1_ASAP7_75t_R + PLACED ( 2106 0 ) N ;
    - cell_40 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - cell_41 INVx1_ASAP7_75t_R + PLACED ( 2214 0 ) N ;
    - cell_42 INVx1_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
    - cell_43 INVx1_ASAP7_75t_R + PLACED ( 2322 0 ) N ;
    - cell_44 INVx1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - cell_45 INVx1_ASAP7_75t_R + PLACED ( 2430 0 ) N ;
    - cell_46 INVx1_ASAP7_75t_R + PLACED ( 2484 0 ) N ;
    - cell_47 INVx1_ASAP7_75t_R + PLACED ( 2538 0 ) N ;
    - cell_48 INVx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - cell_49 INVx1_ASAP7_75t_R + PLACED ( 2646 0 ) N ;
    - cell_50 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - cell_51 INVx1_ASAP7_75t_R + PLACED ( 2754 0 ) N ;
    - cell_52 INVx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - cell_53 INVx1_ASAP7_75t_R + PLACED ( 2862 0 ) N ;
    - cell_54 INVx1_ASAP7_75t_R + PLACED ( 2916 0 ) N ;
    - cell_55 INVx1_ASAP7_75t_R + PLACED ( 2970 0 ) N ;
    - cell_56 INVx1_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - cell_57 INVx1_ASAP7_75t_R + PLACED ( 3078 0 ) N ;
    - cell_58 INVx1_ASAP7_75t_R + PLACED ( 3132 0 ) N ;
    - cell_59 INVx1_ASAP7_75t_R + PLACED ( 3186 0 ) N ;
    - cell_60 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - cell_61 INVx1_ASAP7_75t_R + PLACED ( 3294 0 ) N ;
    - cell_62 INVx1_ASAP7_75t_R + PLACED ( 3348 0 ) N ;
    - cell_63 INVx1_ASAP7_75t_R + PLACED ( 3402 0 ) N ;
    - cell_64 INVx1_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
    - cell_65 INVx1_ASAP7_75t_R + PLACED ( 3510 0 ) N ;
    - cell_66 INVx1_ASAP7_75t_R + PLACED ( 3564 0 ) N ;
    - cell_67 INVx1_ASAP7_75t_R + PLACED ( 3618 0 ) N ;
    - cell_68 INVx1_ASAP7_75t_R + PLACED ( 3672 0 ) N ;
    - cell_69 INVx1_ASAP7_75t_R + PLACED ( 3726 0 ) N ;
    - cell_70 INVx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - cell_71 INVx1_ASAP7_75t_R + PLACED ( 3834 0 ) N ;
    - cell_72 INVx1_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
    - cell_73 INVx1_ASAP7_75t_R + PLACED ( 3942 0 ) N ;
    - cell_74 INVx1_ASAP7_75t_R + PLACED ( 3996 0 ) N ;
    - cell_75 INVx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
    - cell_76 INVx1_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
    - cell_77 INVx1_ASAP7_75t_R + PLACED ( 4158 0 ) N ;
    - cell_78 INVx1_ASAP7_75t_R + PLACED ( 4212 0 ) N ;
    - cell_79 INVx1_ASAP7_75t_R + PLACED ( 4266 0 ) N ;
    - cell_80 INVx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - cell_81 INVx1_ASAP7_75t_R + PLACED ( 4374 0 ) N ;
    - cell_82 INVx1_ASAP7_75t_R + PLACED ( 4428 0 ) N ;
    - cell_83 INVx1_ASAP7_75t_R + PLACED ( 4482 0 ) N ;
    - cell_84 INVx1_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - cell_85 INVx1_ASAP7_75t_R + PLACED ( 4590 0 ) N ;
    - cell_86 INVx1_ASAP7_75t_R + PLACED ( 4644 0 ) N ;
    - cell_87 INVx1_ASAP7_75t_R + PLACED ( 4698 0 ) N ;
    - cell_88 INVx1_ASAP7_75t_R + PLACED ( 4752 0 ) N ;
    - cell_89 INVx1_ASAP7_75t_R + PLACED ( 4806 0 ) N ;
    - cell_90 INVx1_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - cell_91 INVx1_ASAP7_75t_R + PLACED ( 4914 0 ) N ;
    - cell_92 INVx1_ASAP7_75t_R + PLACED ( 4968 0 ) N ;
    - cell_93 INVx1_ASAP7_75t_R + PLACED ( 5022 0 ) N ;
    - cell_94 INVx1_ASAP7_75t_R + PLACED ( 5076 0 ) N ;
    - cell_95 INVx1_ASAP7_75t_R + PLACED ( 5130 0 ) N ;
    - cell_96 INVx1_ASAP7_75t_R + PLACED ( 5184 0 ) N ;
    - cell_97 INVx1_ASAP7_75t_R + PLACED ( 5238 0 ) N ;
    - cell_98 INVx1_ASAP7_75t_R + PLACED ( 5292 0 ) N ;
    - cell_99 INVx1_ASAP7_75t_R + PLACED ( 5346 0 ) N ;
    - cell_100 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - cell_101 INVx1_ASAP7_75t_R + PLACED ( 54 270 ) N ;
    - cell_102 INVx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - cell_103 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) N ;
    - cell_104 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - cell_105 INVx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - cell_106 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) N ;
    - cell_107 INVx1_ASAP7_75t_R + PLACED ( 378 270 ) N ;
    - cell_108 INVx1_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - cell_109 INVx1_ASAP7_75t_R + PLACED ( 486 270 ) N ;
    - cell_110 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - cell_111 INVx1_ASAP7_75t_R + PLACED ( 594 270 ) N ;
    - cell_112 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - cell_113 INVx1_ASAP7_75t_R + PLACED ( 702 270 ) N ;
    - cell_114 INVx1_ASAP7_75t_R + PLACED ( 756 270 ) N ;
    - cell_115 INVx1_ASAP7_75t_R + PLACED ( 810 270 ) N ;
    - cell_116 INVx1_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - cell_117 INVx1_ASAP7_75t_R + PLACED ( 918 270 ) N ;
    - cell_118 INVx1_ASAP7_75t_R + PLACED ( 972 270 ) N ;
    - cell_119 INVx1_ASAP7_75t_R + PLACED ( 1026 270 ) N ;
    - cell_120 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - cell_121 INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) N ;
    - cell_122 INVx1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
    - cell_123 INVx1_ASAP7_75t_R + PLACED ( 1242 270 ) N ;
    - cell_124 INVx1_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - cell_125 INVx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - cell_126 INVx1_ASAP7_75t_R + PLACED ( 1404 270 ) N ;
    - cell_127 INVx1_ASAP7_75t_R + PLACED ( 1458 270 ) N ;
    - cell_128 INVx1_ASAP7_75t_R + PLACED ( 1512 270 ) N ;
    - cell_129 INVx1_ASAP7_75t_R + PLACED ( 1566 270 ) N ;
    - cell_130 INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - cell_131 INVx1_ASAP7_75t_R + PLACED ( 1674 270 ) N ;
    - cell_132 INVx1_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - cell_133 INVx1_ASAP7_75t_R + PLACED ( 1782 270 ) N ;
    - cell_134 INVx1_ASAP7_75t_R + PLACED ( 1836 270 ) N ;
    - cell_135 INVx1_ASAP7_75t_R + PLACED ( 1890 270 ) N ;
    - cell_136 INVx1_ASAP7_75t_R + PLACED ( 1944 270 ) N ;
    - cell_137 INVx1_ASAP7_75t_R + PLACED ( 1998 270 ) N ;
    - cell_138 INVx1_ASAP7_75t_R + PLACED ( 2052 270 ) N ;
    - cell_139 INVx1_ASAP7_75t_R + PLACED ( 2106 270 ) N ;
    - cell_140 INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - cell_141 INVx1_ASAP7_75t_R + PLACED ( 2214 270 ) N ;
    - cell_142 INVx1_ASAP7_75t_R + PLACED ( 2268 270 ) N ;
    - cell_143 INVx1_ASAP7_75t_R + PLACED ( 2322 270 ) N ;
    - cell_144 INVx1_ASAP7_75t_R + PLACED ( 2376 270 ) N ;
    - cell_145 INVx1_ASAP7_75t_R + PLACED ( 2430 270 ) N ;
    - cell_146 INVx1_ASAP7_75t_R + PLACED ( 2484 270 ) N ;
    - cell_147 INVx1_ASAP7_75t_R + PLACED ( 2538 270 ) N ;
    - cell_148 INVx1_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - cell_149 INVx1_ASAP7_75t_R + PLACED ( 2646 270 ) N ;
    - cell_150 INVx1_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - cell_151 INVx1_ASAP7_75t_R + PLACED ( 2754 270 ) N ;
    - cell_152 INVx1_ASAP7_75t_R + PLACED ( 2808 270 ) N ;
    - cell_153 INVx1_ASAP7_75t_R + PLACED ( 2862 270 ) N ;
    - cell_154 INVx1_ASAP7_75t_R + PLACED ( 2916 270 ) N ;
    - cell_155 INVx1_ASAP7_75t_R + PLACED ( 2970 270 ) N ;
    - cell_156 INVx1_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
    - cell_157 INVx1_ASAP7_75t_R + PLACED ( 3078 270 ) N ;
    - cell_158 INVx1_ASAP7_75t_R + PLACED ( 3132 270 ) N ;
    - cell_159 INVx1_ASAP7_75t_R + PLACED ( 3186 270 ) N ;
    - cell_160 INVx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - cell_161 INVx1_ASAP7_75t_R + PLACED ( 3294 270 ) N ;
    - cell_162 INVx1_ASAP7_75t_R + PLACED ( 3348 270 ) N ;
    - cell_163 INVx1_ASAP7_75t_R + PLACED ( 3402 270 ) N ;
    - cell_164 INVx1_ASAP7_75t_R + PLACED ( 3456 270 ) N ;
    - cell_165 INVx1_ASAP7_75t_R + PLACED ( 3510 270 ) N ;
    - cell_166 INVx1_ASAP7_75t_R + PLACED ( 3564 270 ) N ;
    - cell_167 INVx1_ASAP7_75t_R + PLACED ( 3618 270 ) N ;
    - cell_168 INVx1_ASAP7_75t_R + PLACED ( 3672 270 ) N ;
    - cell_169 INVx1_ASAP7_75t_R + PLACED ( 3726 270 ) N ;
    - cell_170 INVx1_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
    - cell_171 INVx1_ASAP7_75t_R + PLACED ( 3834 270 ) N ;
    - cell_172 INVx1_ASAP7_75t_R + PLACED ( 3888 270 ) N ;
    - cell_173 INVx1_ASAP7_75t_R + PLACED ( 3942 270 ) N ;
    - cell_174 INVx1_ASAP7_75t_R + PLACED ( 3996 270 ) N ;
    - cell_175 INVx1_ASAP7_75t_R + PLACED ( 4050 270 ) N ;
    - cell_176 INVx1_ASAP7_75t_R + PLACED ( 4104 270 ) N ;
    - cell_177 INVx1_ASAP7_75t_R + PLACED ( 4158 270 ) N ;
    - cell_178 INVx1_ASAP7_75t_R + PLACED ( 4212 270 ) N ;
    - cell_179 INVx1_ASAP7_75t_R + PLACED ( 4266 270 ) N ;
    - cell_180 INVx1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - cell_181 INVx1_ASAP7_75t_R + PLACED ( 4374 270 ) N ;
    - cell_182 INVx1_ASAP7_75t_R + PLACED ( 4428 270 ) N ;
    - cell_183 INVx1_ASAP7_75t_R + PLACED ( 4482 270 ) N ;
    - cell_184 INVx1_ASAP7_75t_R + PLACED ( 4536 270 ) N ;
    - cell_185 INVx1_ASAP7_75t_R + PLACED ( 4590 270 ) N ;
    - cell_186 INVx1_ASAP7_75t_R + PLACED ( 4644 270 ) N ;
    - cell_187 INVx1_ASAP7_75t_R + PLACED ( 4698 270 ) N ;
    - cell_188 INVx1_ASAP7_75t_R + PLACED ( 4752 270 ) N ;
    - cell_189 INVx1_ASAP7_75t_R + PLACED ( 4806 270 ) N ;
    - cell_190 INVx1_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - cell_191 INVx1_ASAP7_75t_R + PLACED ( 4914 270 ) N ;
    - cell_192 INVx1_ASAP7_75t_R + PLACED ( 4968 270 ) N ;
    - cell_193 INVx1_ASAP7_75t_R + PLACED ( 5022 270 ) N ;
    - cell_194 INVx1_ASAP7_75t_R + PLACED ( 5076 270 ) N ;
    - cell_195 INVx1_ASAP7_75t_R + PLACED ( 5130 270 ) N ;
    - cell_196 INVx1_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - cell_197 INVx1_ASAP7_75t_R + PLACED ( 5238 270 ) N ;
    - cell_198 INVx1_ASAP7_75t_R + PLACED ( 5292 270 ) N ;
    - cell_199 INVx1_ASAP7_75t_R + PLACED ( 5346 270 ) N ;
    - cell_200 INVx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - cell_201 INVx1_ASAP7_75t_R + PLACED ( 54 540 ) N ;
    - cell_202 INVx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - cell_203 INVx1_ASAP7_75t_R + PLACED ( 162 540 ) N ;
    - cell_204 INVx1_ASAP7_75t_R + PLACED ( 216 540 ) N ;
    - cell_205 INVx1_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - cell_206 INVx1_ASAP7_75t_R + PLACED ( 324 540 ) N ;
    - cell_207 INVx1_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - cell_208 INVx1_ASAP7_75t_R + PLACED ( 432 540 ) N ;
    - cell_209 INVx1_ASAP7_75t_R + PLACED ( 486 540 ) N ;
    - cell_210 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - cell_211 INVx1_ASAP7_75t_R + PLACED ( 594 540 ) N ;
    - cell_212 INVx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - cell_213 INVx1_ASAP7_75t_R + PLACED ( 702 540 ) N ;
    - cell_214 INVx1_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - cell_215 INVx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - cell_216 INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - cell_217 INVx1_ASAP7_75t_R + PLACED ( 918 540 ) N ;
    - cell_218 INVx1_ASAP7_75t_R + PLACED ( 972 540 ) N ;
    - cell_219 INVx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - cell_220 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - cell_221 INVx1_ASAP7_75t_R + PLACED ( 1134 540 ) N ;
    - cell_222 INVx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - cell_223 INVx1_ASAP7_75t_R + PLACED ( 1242 540 ) N ;
    - cell_224 INVx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - cell_225 INVx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - cell_226 INVx1_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
    - cell_227 INVx1_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - cell_228 INVx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - cell_229 INVx1_ASAP7_75t_R + PLACED ( 1566 540 ) N ;
    - cell_230 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - cell_231 INVx1_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - cell_232 INVx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - cell_233 INVx1_ASAP7_75t_R + PLACED ( 1782 540 ) N ;
    - cell_234 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - cell_235 INVx1_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - cell_236 INVx1_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - cell_237 INVx1_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - cell_238 INVx1_ASAP7_75t_R + PLACED ( 2052 540 ) N ;
    - cell_239 INVx1_ASAP7_75t_R + PLACED ( 2106 540 ) N ;
    - cell_240 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - cell_241 INVx1_ASAP7_75t_R + PLACED ( 2214 540 ) N ;
    - cell_242 INVx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - cell_243 INVx1_ASAP7_75t_R + PLACED ( 2322 540 ) N ;
    - cell_244 INVx1_ASAP7_75t_R + PLACED ( 2376 540 ) N ;
    - cell_245 INVx1_ASAP7_75t_R + PLACED ( 2430 540 ) N ;
    - cell_246 INVx1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - cell_247 INVx1_ASAP7_75t_R + PLACED ( 2538 540 ) N ;
    - cell_248 INVx1_ASAP7_75t_R + PLACED ( 2592 540 ) N ;
    - cell_249 INVx1_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - cell_250 INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - cell_251 INVx1_ASAP7_75t_R + PLACED ( 2754 540 ) N ;
    - cell_252 INVx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - cell_253 INVx1_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - cell_254 INVx1_ASAP7_75t_R + PLACED ( 2916 540 ) N ;
    - cell_255 INVx1_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - cell_256 INVx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - cell_257 INVx1_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
    - cell_258 INVx1_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - cell_259 INVx1_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - cell_260 INVx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - cell_261 INVx1_ASAP7_75t_R + PLACED ( 3294 540 ) N ;
    - cell_262 INVx1_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - cell_263 INVx1_ASAP7_75t_R + PLACED ( 3402 540 ) N ;
    - cell_264 INVx1_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
    - cell_265 INVx1_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - cell_266 INVx1_ASAP7_75t_R + PLACED ( 3564 540 ) N ;
    - cell_267 INVx1_ASAP7_75t_R + PLACED ( 3618 540 ) N ;
    - cell_268 INVx1_ASAP7_75t_R + PLACED ( 3672 540 ) N ;
    - cell_269 INVx1_ASAP7_75t_R + PLACED ( 3726 540 ) N ;
    - cell_270 INVx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - cell_271 INVx1_ASAP7_75t_R + PLACED ( 3834 540 ) N ;
    - cell_272 INVx1_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
    - cell_273 INVx1_ASAP7_75t_R + PLACED ( 3942 540 ) N ;
    - cell_274 INVx1_ASAP7_75t_R + PLACED ( 3996 540 ) N ;
    - cell_275 INVx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - cell_276 INVx1_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
    - cell_277 INVx1_ASAP7_75t_R + PLACED ( 4158 540 ) N ;
    - cell_278 INVx1_ASAP7_75t_R + PLACED ( 4212 540 ) N ;
    - cell_279 INVx1_ASAP7_75t_R + PLACED ( 4266 540 ) N ;
    - cell_280 INVx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - cell_281 INVx1_ASAP7_75t_R + PLACED ( 4374 540 ) N ;
    - cell_282 INVx1_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
    - cell_283 INVx1_ASAP7_75t_R + PLACED ( 4482 540 ) N ;
    - cell_284 INVx1_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - cell_285 INVx1_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - cell_286 INVx1_ASAP7_75t_R + PLACED ( 4644 540 ) N ;
    - cell_287 INVx1_ASAP7_75t_R + PLACED ( 4698 540 ) N ;
    - cell_288 INVx1_ASAP7_75t_R + PLACED ( 4752 540 ) N ;
    - cell_289 INVx1_ASAP7_75t_R + PLACED ( 4806 540 ) N ;
    - cell_290 INVx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - cell_291 INVx1_ASAP7_75t_R + PLACED ( 4914 540 ) N ;
    - cell_292 INVx1_ASAP7_75t_R + PLACED ( 4968 540 ) N ;
    - cell_293 INVx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - cell_294 INVx1_ASAP7_75t_R + PLACED ( 5076 540 ) N ;
    - cell_295 INVx1_ASAP7_75t_R + PLACED ( 5130 540 ) N ;
    - cell_296 INVx1_ASAP7_75t_R + PLACED ( 5184 540 ) N ;
    - cell_297 INVx1_ASAP7_75t_R + PLACED ( 5238 540 ) N ;
    - cell_298 INVx1_ASAP7_75t_R + PLACED ( 5292 540 ) N ;
    - cell_299 INVx1_ASAP7_75t_R + PLACED ( 5346 540 ) N ;
    - cell_300 INVx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - cell_301 INVx1_ASAP7_75t_R + PLACED ( 54 810 ) N ;
    - cell_302 INVx1_ASAP7_75t_R + PLACED ( 108 810 ) N ;
    - cell_303 INVx1_ASAP7_75t_R + PLACED ( 162 810 ) N ;
    - cell_304 INVx1_ASAP7_75t_R + PLACED ( 216 810 ) N ;
    - cell_305 INVx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - cell_306 INVx1_ASAP7_75t_R + PLACED ( 324 810 ) N ;
    - cell_307 INVx1_ASAP7_75t_R + PLACED ( 378 810 ) N ;
    - cell_308 INVx1_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - cell_309 INVx1_ASAP7_75t_R + PLACED ( 486 810 ) N ;
    - cell_310 INVx1_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - cell_311 INVx1_ASAP7_75t_R + PLACED ( 594 810 ) N ;
    - cell_312 INVx1_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - cell_313 INVx1_ASAP7_75t_R + PLACED ( 702 810 ) N ;
    - cell_314 INVx1_ASAP7_75t_R + PLACED ( 756 810 ) N ;
    - cell_315 INVx1_ASAP7_75t_R + PLACED ( 810 810 ) N ;
    - cell_316 INVx1_ASAP7_75t_R + PLACED ( 864 810 ) N ;
    - cell_317 INVx1_ASAP7_75t_R + PLACED ( 918 810 ) N ;
    - cell_318 INVx1_ASAP7_75t_R + PLACED ( 972 810 ) N ;
    - cell_319 INVx1_ASAP7_75t_R + PLACED ( 1026 810 ) N ;
    - cell_320 INVx1_ASAP7_75t_R + PLACED ( 1080 810 ) N ;
    - cell_321 INVx1_ASAP7_75t_R + PLACED ( 1134 810 ) N ;
    - cell_322 INVx1_ASAP7_75t_R + PLACED ( 1188 810 ) N ;
    - cell_323 INVx1_ASAP7_75t_R + PLACED ( 1242 810 ) N ;
    - cell_324 INVx1_ASAP7_75t_R + PLACED ( 1296 810 ) N ;
    - cell_325 INVx1_ASAP7_75t_R + PLACED ( 1350 810 ) N ;
    - cell_326 INVx1_ASAP7_75t_R + PLACED ( 1404 810 ) N ;
    - cell_327 INVx1_ASAP7_75t_R + PLACED ( 1458 810 ) N ;
    - cell_328 INVx1_ASAP7_75t_R + PLACED ( 1512 810 ) N ;
    - cell_329 INVx1_ASAP7_75t_R + PLACED ( 1566 810 ) N ;
    - cell_330 INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - cell_331 INVx1_ASAP7_75t_R + PLACED ( 1674 810 ) N ;
    - cell_332 INVx1_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - cell_333 INVx1_ASAP7_75t_R + PLACED ( 1782 810 ) N ;
    - cell_334 INVx1_ASAP7_75t_R + PLACED ( 1836 810 ) N ;
    - cell_335 INVx1_ASAP7_75t_R + PLACED ( 1890 810 ) N ;
    - cell_336 INVx1_ASAP7_75t_R + PLACED ( 1944 810 ) N ;
    - cell_337 INVx1_ASAP7_75t_R + PLACED ( 1998 810 ) N ;
    - cell_338 INVx1_ASAP7_75t_R + PLACED ( 2052 810 ) N ;
    - cell_339 INVx1_ASAP7_75t_R + PLACED ( 2106 810 ) N ;
    - cell_340 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) N ;
    - cell_341 INVx1_ASAP7_75t_R + PLACED ( 2214 810 ) N ;
    - cell_342 INVx1_ASAP7_75t_R + PLACED ( 2268 810 ) N ;
    - cell_343 INVx1_ASAP7_75t_R + PLACED ( 2322 810 ) N ;
    - cell_344 INVx1_ASAP7_75t_R + PLACED ( 2376 810 ) N ;
    - cell_345 INVx1_ASAP7_75t_R + PLACED ( 2430 810 ) N ;
    - cell_346 INVx1_ASAP7_75t_R + PLACED ( 2484 810 ) N ;
    - cell_347 INVx1_ASAP7_75t_R + PLACED ( 2538 810 ) N ;
    - cell_348 INVx1_ASAP7_75t_R + PLACED ( 2592 810 ) N ;
    - cell_349 INVx1_ASAP7_75t_R + PLACED ( 2646 810 ) N ;
    - cell_350 INVx1_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
    - cell_351 INVx1_ASAP7_75t_R + PLACED ( 2754 810 ) N ;
    - cell_352 INVx1_ASAP7_75t_R + PLACED ( 2808 810 ) N ;
    - cell_353 INVx1_ASAP7_75t_R + PLACED ( 2862 810 ) N ;
    - cell_354 INVx1_ASAP7_75t_R + PLACED ( 2916 810 ) N ;
    - cell_355 INVx1_ASAP7_75t_R + PLACED ( 2970 810 ) N ;
    - cell_356 INVx1_ASAP7_75t_R + PLACED ( 3024 810 ) N ;
    - cell_357 INVx1_ASAP7_75t_R + PLACED ( 3078 810 ) N ;
    - cell_358 INVx1_ASAP7_75t_R + PLACED ( 3132 810 ) N ;
    - cell_359 INVx1_ASAP7_75t_R + PLACED ( 3186 810 ) N ;
    - cell_360 INVx1_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - cell_361 INVx1_ASAP7_75t_R + PLACED ( 3294 810 ) N ;
    - cell_362 INVx1_ASAP7_75t_R + PLACED ( 3348 810 ) N ;
    - cell_363 INVx1_ASAP7_75t_R + PLACED ( 3402 810 ) N ;
    - cell_364 INVx1_ASAP7_75t_R + PLACED ( 3456 810 ) N ;
    - cell_365 INVx1_ASAP7_75t_R + PLACED ( 3510 810 ) N ;
    - cell_366 INVx1_ASAP7_75t_R + PLACED ( 3564 810 ) N ;
    - cell_367 INVx1_ASAP7_75t_R + PLACED ( 3618 810 ) N ;
    - cell_368 INVx1_ASAP7_75t_R + PLACED ( 3672 810 ) N ;
    - cell_369 INVx1_ASAP7_75t_R + PLACED ( 3726 810 ) N ;
    - cell_370 INVx1_ASAP7_75t_R + PLACED ( 3780 810 ) N ;
    - cell_371 INVx1_ASAP7_75t_R + PLACED ( 3834 810 ) N ;
    - cell_372 INVx1_ASAP7_75t_R + PLACED ( 3888 810 ) N ;
    - cell_373 INVx1_ASAP7_75t_R + PLACED ( 3942 810 ) N ;
    - cell_374 INVx1_ASAP7_75t_R + PLACED ( 3996 810 ) N ;
    - cell_375 INVx1_ASAP7_75t_R + PLACED ( 4050 810 ) N ;
    - cell_376 INVx1_ASAP7_75t_R + PLACED ( 4104 810 ) N ;
    - cell_377 INVx1_ASAP7_75t_R + PLACED ( 4158 810 ) N ;
    - cell_378 INVx1_ASAP7_75t_R + PLACED ( 4212 810 ) N ;
    - cell_379 INVx1_ASAP7_75t_R + PLACED ( 4266 810 ) N ;
    - cell_380 INVx1_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - cell_381 INVx1_ASAP7_75t_R + PLACED ( 4374 810 ) N ;
    - cell_382 INVx1_ASAP7_75t_R + PLACED ( 4428 810 ) N ;
    - cell_383 INVx1_ASAP7_75t_R + PLACED ( 4482 810 ) N ;
    - cell_384 INVx1_ASAP7_75t_R + PLACED ( 4536 810 ) N ;
    - cell_385 INVx1_ASAP7_75t_R + PLACED ( 4590 810 ) N ;
    - cell_386 INVx1_ASAP7_75t_R + PLACED ( 4644 810 ) N ;
    - cell_387 INVx1_ASAP7_75t_R + PLACED ( 4698 810 ) N ;
    - cell_388 INVx1_ASAP7_75t_R + PLACED ( 4752 810 ) N ;
    - cell_389 INVx1_ASAP7_75t_R + PLACED ( 4806 810 ) N ;
    - cell_390 INVx1_ASAP7_75t_R + PLACED ( 4860 810 ) N ;
    - cell_391 INVx1_ASAP7_75t_R + PLACED ( 4914 810 ) N ;
    - cell_392 INVx1_ASAP7_75t_R + PLACED ( 4968 810 ) N ;
    - cell_393 INVx1_ASAP7_75t_R + PLACED ( 5022 810 ) N ;
    - cell_394 INVx1_ASAP7_75t_R + PLACED ( 5076 810 ) N ;
    - cell_395 INVx1_ASAP7_75t_R + PLACED ( 5130 810 ) N ;
    - cell_396 INVx1_ASAP7_75t_R + PLACED ( 5184 810 ) N ;
    - cell_397 INVx1_ASAP7_75t_R + PLACED ( 5238 810 ) N ;
    - cell_398 INVx1_ASAP7_75t_R + PLACED ( 5292 810 ) N ;
    - cell_399 INVx1_ASAP7_75t_R + PLACED ( 5346 810 ) N ;
    - cell_400 INVx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - cell_401 INVx1_ASAP7_75t_R + PLACED ( 54 1080 ) N ;
    - cell_402 INVx1_ASAP7_75t_R + PLACED ( 108 1080 ) N ;
    - cell_403 INVx1_ASAP7_75t_R + PLACED ( 162 1080 ) N ;
    - cell_404 INVx1_ASAP7_75t_R + PLACED ( 216 1080 ) N ;
    - cell_405 INVx1_ASAP7_75t_R + PLACED ( 270 1080 ) N ;
    - cell_406 INVx1_ASAP7_75t_R + PLACED ( 324 1080 ) N ;
    - cell_407 INVx1_ASAP7_75t_R + PLACED ( 378 1080 ) N ;
    - cell_408 INVx1_ASAP7_75t_R + PLACED ( 432 1080 ) N ;
    - cell_409 INVx1_ASAP7_75t_R + PLACED ( 486 1080 ) N ;
    - cell_410 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - cell_411 INVx1_ASAP7_75t_R + PLACED ( 594 1080 ) N ;
    - cell_412 INVx1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - cell_413 INVx1_ASAP7_75t_R + PLACED ( 702 1080 ) N ;
    - cell_414 INVx1_ASAP7_75t_R + PLACED ( 756 1080 ) N ;
    - cell_415 INVx1_ASAP7_75t_R + PLACED ( 810 1080 ) N ;
    - cell_416 INVx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - cell_417 INVx1_ASAP7_75t_R + PLACED ( 918 1080 ) N ;
    - cell_418 INVx1_ASAP7_75t_R + PLACED ( 972 1080 ) N ;
    - cell_419 INVx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - cell_420 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell_421 INVx1_ASAP7_75t_R + PLACED ( 1134 1080 ) N ;
    - cell_422 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - cell_423 INVx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - cell_424 INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - cell_425 INVx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - cell_426 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - cell_427 INVx1_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - cell_428 INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - cell_429 INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - cell_430 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - cell_431 INVx1_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - cell_432 INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - cell_433 INVx1_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - cell_434 INVx1_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - cell_435 INVx1_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - cell_436 INVx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - cell_437 INVx1_ASAP7_75t_R + PLACED ( 1998 1080 ) N ;
    - cell_438 INVx1_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - cell_439 INVx1_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - cell_440 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell_441 INVx1_ASAP7_75t_R + PLACED ( 2214 1080 ) N ;
    - cell_442 INVx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - cell_443 INVx1_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - cell_444 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - cell_445 INVx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - cell_446 INVx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - cell_447 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - cell_448 INVx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - cell_449 INVx1_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - cell_450 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - cell_451 INVx1_ASAP7_75t_R + PLACED ( 2754 1080 ) N ;
    - cell_452 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - cell_453 INVx1_ASAP7_75t_R + PLACED ( 2862 1080 ) N ;
    - cell_454 INVx1_ASAP7_75t_R + PLACED ( 2916 1080 ) N ;
    - cell_455 INVx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - cell_456 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - cell_457 INVx1_ASAP7_75t_R + PLACED ( 3078 1080 ) N ;
    - cell_458 INVx1_ASAP7_75t_R + PLACED ( 3132 1080 ) N ;
    - cell_459 INVx1_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - cell_460 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - cell_461 INVx1_ASAP7_75t_R + PLACED ( 3294 1080 ) N ;
    - cell_462 INVx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - cell_463 INVx1_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
    - cell_464 INVx1_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - cell_465 INVx1_ASAP7_75t_R + PLACED ( 3510 1080 ) N ;
    - cell_466 INVx1_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
    - cell_467 INVx1_ASAP7_75t_R + PLACED ( 3618 1080 ) N ;
    - cell_468 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - cell_469 INVx1_ASAP7_75t_R + PLACED ( 3726 1080 ) N ;
    - cell_470 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - cell_471 INVx1_ASAP7_75t_R + PLACED ( 3834 1080 ) N ;
    - cell_472 INVx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - cell_473 INVx1_ASAP7_75t_R + PLACED ( 3942 1080 ) N ;
    - cell_474 INVx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - cell_475 INVx1_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - cell_476 INVx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - cell_477 INVx1_ASAP7_75t_R + PLACED ( 4158 1080 ) N ;
    - cell_478 INVx1_ASAP7_75t_R + PLACED ( 4212 1080 ) N ;
    - cell_479 INVx1_ASAP7_75t_R + PLACED ( 4266 1080 ) N ;
    - cell_480 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - cell_481 INVx1_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
    - cell_482 INVx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - cell_483 INVx1_ASAP7_75t_R + PLACED ( 4482 1080 ) N ;
    - cell_484 INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - cell_485 INVx1_ASAP7_75t_R + PLACED ( 4590 1080 ) N ;
    - cell_486 INVx1_ASAP7_75t_R + PLACED ( 4644 1080 ) N ;
    - cell_487 INVx1_ASAP7_75t_R + PLACED ( 4698 1080 ) N ;
    - cell_488 INVx1_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - cell_489 INVx1_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
    - cell_490 INVx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - cell_491 INVx1_ASAP7_75t_R + PLACED ( 4914 1080 ) N ;
    - cell_492 INVx1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - cell_493 INVx1_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - cell_494 INVx1_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - cell_495 INVx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - cell_496 INVx1_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - cell_497 INVx1_ASAP7_75t_R + PLACED ( 5238 1080 ) N ;
    - cell_498 INVx1_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - cell_499 INVx1_ASAP7_75t_R + PLACED ( 5346 1080 ) N ;
    - cell_500 INVx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - cell_501 INVx1_ASAP7_75t_R + PLACED ( 54 1350 ) N ;
    - cell_502 INVx1_ASAP7_75t_R + PLACED ( 108 1350 ) N ;
    - cell_503 INVx1_ASAP7_75t_R + PLACED ( 162 1350 ) N ;
    - cell_504 INVx1_ASAP7_75t_R + PLACED ( 216 1350 ) N ;
    - cell_505 INVx1_ASAP7_75t_R + PLACED ( 270 1350 ) N ;
    - cell_506 INVx1_ASAP7_75t_R + PLACED ( 324 1350 ) N ;
    - cell_507 INVx1_ASAP7_75t_R + PLACED ( 378 1350 ) N ;
    - cell_508 INVx1_ASAP7_75t_R + PLACED ( 432 1350 ) N ;
    - cell_509 INVx1_ASAP7_75t_R + PLACED ( 486 1350 ) N ;
    - cell_510 INVx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - cell_511 INVx1_ASAP7_75t_R + PLACED ( 594 1350 ) N ;
    - cell_512 INVx1_ASAP7_75t_R + PLACED ( 648 1350 ) N ;
    - cell_513 INVx1_ASAP7_75t_R + PLACED ( 702 1350 ) N ;
    - cell_514 INVx1_ASAP7_75t_R + PLACED ( 756 1350 ) N ;
    - cell_515 INVx1_ASAP7_75t_R + PLACED ( 810 1350 ) N ;
    - cell_516 INVx1_ASAP7_75t_R + PLACED ( 864 1350 ) N ;
    - cell_517 INVx1_ASAP7_75t_R + PLACED ( 918 1350 ) N ;
    - cell_518 INVx1_ASAP7_75t_R + PLACED ( 972 1350 ) N ;
    - cell_519 INVx1_ASAP7_75t_R + PLACED ( 1026 1350 ) N ;
    - cell_520 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - cell_521 INVx1_ASAP7_75t_R + PLACED ( 1134 1350 ) N ;
    - cell_522 INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - cell_523 INVx1_ASAP7_75t_R + PLACED ( 1242 1350 ) N ;
    - cell_524 INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) N ;
    - cell_525 INVx1_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
    - cell_526 INVx1_ASAP7_75t_R + PLACED ( 1404 1350 ) N ;
    - cell_527 INVx1_ASAP7_75t_R + PLACED ( 1458 1350 ) N ;
    - cell_528 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) N ;
    - cell_529 INVx1_ASAP7_75t_R + PLACED ( 1566 1350 ) N ;
    - cell_530 INVx1_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
    - cell_531 INVx1_ASAP7_75t_R + PLACED ( 1674 1350 ) N ;
    - cell_532 INVx1_ASAP7_75t_R + PLACED ( 1728 1350 ) N ;
    - cell_533 INVx1_ASAP7_75t_R + PLACED ( 1782 1350 ) N ;
    - cell_534 INVx1_ASAP7_75t_R + PLACED ( 1836 1350 ) N ;
    - cell_535 INVx1_ASAP7_75t_R + PLACED ( 1890 1350 ) N ;
    - cell_536 INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) N ;
    - cell_537 INVx1_ASAP7_75t_R + PLACED ( 1998 1350 ) N ;
    - cell_538 INVx1_ASAP7_75t_R + PLACED ( 2052 1350 ) N ;
    - cell_539 INVx1_ASAP7_75t_R + PLACED ( 2106 1350 ) N ;
    - cell_540 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - cell_541 INVx1_ASAP7_75t_R + PLACED ( 2214 1350 ) N ;
    - cell_542 INVx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
    - cell_543 INVx1_ASAP7_75t_R + PLACED ( 2322 1350 ) N ;
    - cell_544 INVx1_ASAP7_75t_R + PLACED ( 2376 1350 ) N ;
    - cell_545 INVx1_ASAP7_75t_R + PLACED ( 2430 1350 ) N ;
    - cell_546 INVx1_ASAP7_75t_R + PLACED ( 2484 1350 ) N ;
    - cell_547 INVx1_ASAP7_75t_R + PLACED ( 2538 1350 ) N ;
    - cell_548 INVx1_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - cell_549 INVx1_ASAP7_75t_R + PLACED ( 2646 1350 ) N ;
    - cell_550 INVx1_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - cell_551 INVx1_ASAP7_75t_R + PLACED ( 2754 1350 ) N ;
    - cell_552 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) N ;
    - cell_553 INVx1_ASAP7_75t_R + PLACED ( 2862 1350 ) N ;
    - cell_554 INVx1_ASAP7_75t_R + PLACED ( 2916 1350 ) N ;
    - cell_555 INVx1_ASAP7_75t_R + PLACED ( 2970 1350 ) N ;
    - cell_556 INVx1_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
    - cell_557 INVx1_ASAP7_75t_R + PLACED ( 3078 1350 ) N ;
    - cell_558 INVx1_ASAP7_75t_R + PLACED ( 3132 1350 ) N ;
    - cell_559 INVx1_ASAP7_75t_R + PLACED ( 3186 1350 ) N ;
    - cell_560 INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - cell_561 INVx1_ASAP7_75t_R + PLACED ( 3294 1350 ) N ;
    - cell_562 INVx1_ASAP7_75t_R + PLACED ( 3348 1350 ) N ;
    - cell_563 INVx1_ASAP7_75t_R + PLACED ( 3402 1350 ) N ;
    - cell_564 INVx1_ASAP7_75t_R + PLACED ( 3456 1350 ) N ;
    - cell_565 INVx1_ASAP7_75t_R + PLACED ( 3510 1350 ) N ;
    - cell_566 INVx1_ASAP7_75t_R + PLACED ( 3564 1350 ) N ;
    - cell_567 INVx1_ASAP7_75t_R + PLACED ( 3618 1350 ) N ;
    - cell_568 INVx1_ASAP7_75t_R + PLACED ( 3672 1350 ) N ;
    - cell_569 INVx1_ASAP7_75t_R + PLACED ( 3726 1350 ) N ;
    - cell_570 INVx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - cell_571 INVx1_ASAP7_75t_R + PLACED ( 3834 1350 ) N ;
    - cell_572 INVx1_ASAP7_75t_R + PLACED ( 3888 1350 ) N ;
    - cell_573 INVx1_ASAP7_75t_R + PLACED ( 3942 1350 ) N ;
    - cell_574 INVx1_ASAP7_75t_R + PLACED ( 3996 1350 ) N ;
    - cell_575 INVx1_ASAP7_75t_R + PLACED ( 4050 1350 ) N ;
    - cell_576 INVx1_ASAP7_75t_R + PLACED ( 4104 1350 ) N ;
    - cell_577 INVx1_ASAP7_75t_R + PLACED ( 4158 1350 ) N ;
    - cell_578 INVx1_ASAP7_75t_R + PLACED ( 4212 1350 ) N ;
    - cell_579 INVx1_ASAP7_75t_R + PLACED ( 4266 1350 ) N ;
    - cell_580 INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - cell_581 INVx1_ASAP7_75t_R + PLACED ( 4374 1350 ) N ;
    - cell_582 INVx1_ASAP7_75t_R + PLACED ( 4428 1350 ) N ;
    - cell_583 INVx1_ASAP7_75t_R + PLACED ( 4482 1350 ) N ;
    - cell_584 INVx1_ASAP7_75t_R + PLACED ( 4536 1350 ) N ;
    - cell_585 INVx1_ASAP7_75t_R + PLACED ( 4590 1350 ) N ;
    - cell_586 INVx1_ASAP7_75t_R + PLACED ( 4644 1350 ) N ;
    - cell_587 INVx1_ASAP7_75t_R + PLACED ( 4698 1350 ) N ;
    - cell_588 INVx1_ASAP7_75t_R + PLACED ( 4752 1350 ) N ;
    - cell_589 INVx1_ASAP7_75t_R + PLACED ( 4806 1350 ) N ;
    - cell_590 INVx1_ASAP7_75t_R + PLACED ( 4860 1350 ) N ;
    - cell_591 INVx1_ASAP7_75t_R + PLACED ( 4914 1350 ) N ;
    - cell_592 INVx1_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - cell_593 INVx1_ASAP7_75t_R + PLACED ( 5022 1350 ) N ;
    - cell_594 INVx1_ASAP7_75t_R + PLACED ( 5076 1350 ) N ;
    - cell_595 INVx1_ASAP7_75t_R + PLACED ( 5130 1350 ) N ;
    - cell_596 INVx1_ASAP7_75t_R + PLACED ( 5184 1350 ) N ;
    - cell_597 INVx1_ASAP7_75t_R + PLACED ( 5238 1350 ) N ;
    - cell_598 INVx1_ASAP7_75t_R + PLACED ( 5292 1350 ) N ;
    - cell_599 INVx1_ASAP7_75t_R + PLACED ( 5346 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 27 5400 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 81 5400 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 135 5400 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 189 5400 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 243 5400 ) N ;
    - fill_5 FILLER_ASAP7_75t_R + PLACED ( 297 5400 ) N ;
    - fill_6 FILLER_ASAP7_75t_R + PLACED ( 351 5400 ) N ;
    - fill_7 FILLER_ASAP7_75t_R + PLACED ( 405 5400 ) N ;
    - fill_8 FILLER_ASAP7_75t_R + PLACED ( 459 5400 ) N ;
    - fill_9 FILLER_ASAP7_75t_R + PLACED ( 513 5400 ) N ;
    - eco_cell_0 AO22x1_ASAP7_75t_R + PLACED ( 0 8100 ) N ;
    - eco_cell_1 AO22x1_ASAP7_75t_R + PLACED ( 54 8100 ) N ;
    - eco_cell_2 AO22x1_ASAP7_75t_R + PLACED ( 108 8100 ) N ;
    - eco_cell_3 AO22x1_ASAP7_75t_R + PLACED ( 162 8100 ) N ;
    - eco_cell_4 AO22x1_ASAP7_75t_R + PLACED ( 216 8100 ) N ;
    - eco_cell_5 AO22x1_ASAP7_75t_R + PLACED ( 270 8100 ) N ;
    - eco_cell_6 AO22x1_ASAP7_75t_R + PLACED ( 324 8100 ) N ;
    - eco_cell_7 AO22x1_ASAP7_75t_R + PLACED ( 378 8100 ) N ;
    - eco_cell_8 AO22x1_ASAP7_75t_R + PLACED ( 432 8100 ) N ;
    - eco_cell_9 AO22x1_ASAP7_75t_R + PLACED ( 486 8100 ) N ;
    - eco_cell_10 AO22x1_ASAP7_75t_R + PLACED ( 540 8100 ) N ;
    - eco_cell_11 AO22x1_ASAP7_75t_R + PLACED ( 594 8100 ) N ;
    - eco_cell_12 AO22x1_ASAP7_75t_R + PLACED ( 648 8100 ) N ;
    - eco_cell_13 AO22x1_ASAP7_75t_R + PLACED ( 702 8100 ) N ;
    - eco_cell_14 AO22x1_ASAP7_75t_R + PLACED ( 756 8100 ) N ;
    - eco_cell_15 AO22x1_ASAP7_75t_R + PLACED ( 810 8100 ) N ;
    - eco_cell_16 AO22x1_ASAP7_75t_R + PLACED ( 864 8100 ) N ;
    - eco_cell_17 AO22x1_ASAP7_75t_R + PLACED ( 918 8100 ) N ;
    - eco_cell_18 AO22x1_ASAP7_75t_R + PLACED ( 972 8100 ) N ;
    - eco_cell_19 AO22x1_ASAP7_75t_R + PLACED ( 1026 8100 ) N ;
    - eco_cell_20 AO22x1_ASAP7_75t_R + PLACED ( 1080 8100 ) N ;
    - eco_cell_21 AO22x1_ASAP7_75t_R + PLACED ( 1134 8100 ) N ;
    - eco_cell_22 AO22x1_ASAP7_75t_R + PLACED ( 1188 8100 ) N ;
    - eco_cell_23 AO22x1_ASAP7_75t_R + PLACED ( 1242 8100 ) N ;
    - eco_cell_24 AO22x1_ASAP7_75t_R + PLACED ( 1296 8100 ) N ;
    - eco_cell_25 AO22x1_ASAP7_75t_R + PLACED ( 1350 8100 ) N ;
    - eco_cell_26 AO22x1_ASAP7_75t_R + PLACED ( 1404 8100 ) N ;
    - eco_cell_27 AO22x1_ASAP7_75t_R + PLACED ( 1458 8100 ) N ;
    - eco_cell_28 AO22x1_ASAP7_75t_R + PLACED ( 1512 8100 ) N ;
    - eco_cell_29 AO22x1_ASAP7_75t_R + PLACED ( 1566 8100 ) N ;
    - eco_cell_30 AO22x1_ASAP7_75t_R + PLACED ( 1620 8100 ) N ;
    - eco_cell_31 AO22x1_ASAP7_75t_R + PLACED ( 1674 8100 ) N ;
    - eco_cell_32 AO22x1_ASAP7_75t_R + PLACED ( 1728 8100 ) N ;
    - eco_cell_33 AO22x1_ASAP7_75t_R + PLACED ( 1782 8100 ) N ;
    - eco_cell_34 AO22x1_ASAP7_75t_R + PLACED ( 1836 8100 ) N ;
    - eco_cell_35 AO22x1_ASAP7_75t_R + PLACED ( 1890 8100 ) N ;
    - eco_cell_36 AO22x1_ASAP7_75t_R + PLACED ( 1944 8100 ) N ;
    - eco_cell_37 AO22x1_ASAP7_75t_R + PLACED ( 1998 8100 ) N ;
    - eco_cell_38 AO22x1_ASAP7_75t_R + PLACED ( 2052 8100 ) N ;
    - eco_cell_39 AO22x1_ASAP7_75t_R + PLACED ( 2106 8100 ) N ;
    - eco_cell_40 AO22x1_ASAP7_75t_R + PLACED ( 2160 8100 ) N ;
    - eco_cell_41 AO22x1_ASAP7_75t_R + PLACED ( 2214 8100 ) N ;
    - eco_cell_42 AO22x1_ASAP7_75t_R + PLACED ( 2268 8100 ) N ;
    - eco_cell_43 AO22x1_ASAP7_75t_R + PLACED ( 2322 8100 ) N ;
    - eco_cell_44 AO22x1_ASAP7_75t_R + PLACED ( 2376 8100 ) N ;
    - eco_cell_45 AO22x1_ASAP7_75t_R + PLACED ( 2430 8100 ) N ;
    - eco_cell_46 AO22x1_ASAP7_75t_R + PLACED ( 2484 8100 ) N ;
    - eco_cell_47 AO22x1_ASAP7_75t_R + PLACED ( 2538 8100 ) N ;
    - eco_cell_48 AO22x1_ASAP7_75t_R + PLACED ( 2592 8100 ) N ;
    - eco_cell_49 AO22x1_ASAP7_75t_R + PLACED ( 2646 8100 ) N ;
    - eco_cell_50 AO22x1_ASAP7_75t_R + PLACED ( 2700 8100 ) N ;
    - eco_cell_51 AO22x1_ASAP7_75t_R + PLACED ( 2754 8100 ) N ;
    - eco_cell_52 AO22x1_ASAP7_75t_R + PLACED ( 2808 8100 ) N ;
    - eco_cell_53 AO22x1_ASAP7_75t_R + PLACED ( 2862 8100 ) N ;
    - eco_cell_54 AO22x1_ASAP7_75t_R + PLACED ( 2916 8100 ) N ;
    - eco_cell_55 AO22x1_ASAP7_75t_R + PLACED ( 2970 8100 ) N ;
    - eco_cell_56 AO22x1_ASAP7_75t_R + PLACED ( 3024 8100 ) N ;
    - eco_cell_57 AO22x1_ASAP7_75t_R + PLACED ( 3078 8100 ) N ;
    - eco_cell_58 AO22x1_ASAP7_75t_R + PLACED ( 3132 8100 ) N ;
    - eco_cell_59 AO22x1_ASAP7_75t_R + PLACED ( 3186 8100 ) N ;
    - eco_cell_60 AO22x1_ASAP7_75t_R + PLACED ( 3240 8100 ) N ;
    - eco_cell_61 AO22x1_ASAP7_75t_R + PLACED ( 3294 8100 ) N ;
    - eco_cell_62 AO22x1_ASAP7_75t_R + PLACED ( 3348 8100 ) N ;
    - eco_cell_63 AO22x1_ASAP7_75t_R + PLACED ( 3402 8100 ) N ;
    - eco_cell_64 AO22x1_ASAP7_75t_R + PLACED ( 3456 8100 ) N ;
    - eco_cell_65 AO22x1_ASAP7_75t_R + PLACED ( 3510 8100 ) N ;
    - eco_cell_66 AO22x1_ASAP7_75t_R + PLACED ( 3564 8100 ) N ;
    - eco_cell_67 AO22x1_ASAP7_75t_R + PLACED ( 3618 8100 ) N ;
    - eco_cell_68 AO22x1_ASAP7_75t_R + PLACED ( 3672 8100 ) N ;
    - eco_cell_69 AO22x1_ASAP7_75t_R + PLACED ( 3726 8100 ) N ;
    - eco_cell_70 AO22x1_ASAP7_75t_R + PLACED ( 3780 8100 ) N ;
    - eco_cell_71 AO22x1_ASAP7_75t_R + PLACED ( 3834 8100 ) N ;
    - eco_cell_72 AO22x1_ASAP7_75t_R + PLACED ( 3888 8100 ) N ;
    - eco_cell_73 AO22x1_ASAP7_75t_R + PLACED ( 3942 8100 ) N ;
    - eco_cell_74 AO22x1_ASAP7_75t_R + PLACED ( 3996 8100 ) N ;
    - eco_cell_75 AO22x1_ASAP7_75t_R + PLACED ( 4050 8100 ) N ;
    - eco_cell_76 AO22x1_ASAP7_75t_R + PLACED ( 4104 8100 ) N ;
    - eco_cell_77 AO22x1_ASAP7_75t_R + PLACED ( 4158 8100 ) N ;
    - eco_cell_78 AO22x1_ASAP7_75t_R + PLACED ( 4212 8100 ) N ;
    - eco_cell_79 AO22x1_ASAP7_75t_R + PLACED ( 4266 8100 ) N ;
    - eco_cell_80 AO22x1_ASAP7_75t_R + PLACED ( 4320 8100 ) N ;
    - eco_cell_81 AO22x1_ASAP7_75t_R + PLACED ( 4374 8100 ) N ;
    - eco_cell_82 AO22x1_ASAP7_75t_R + PLACED ( 4428 8100 ) N ;
    - eco_cell_83 AO22x1_ASAP7_75t_R + PLACED ( 4482 8100 ) N ;
    - eco_cell_84 AO22x1_ASAP7_75t_R + PLACED ( 4536 8100 ) N ;
    - eco_cell_85 AO22x1_ASAP7_75t_R + PLACED ( 4590 8100 ) N ;
    - eco_cell_86 AO22x1_ASAP7_75t_R + PLACED ( 4644 8100 ) N ;
    - eco_cell_87 AO22x1_ASAP7_75t_R + PLACED ( 4698 8100 ) N ;
    - eco_cell_88 AO22x1_ASAP7_75t_R + PLACED ( 4752 8100 ) N ;
    - eco_cell_89 AO22x1_ASAP7_75t_R + PLACED ( 4806 8100 ) N ;
    - eco_cell_90 AO22x1_ASAP7_75t_R + PLACED ( 4860 8100 ) N ;
    - eco_cell_91 AO22x1_ASAP7_75t_R + PLACED ( 4914 8100 ) N ;
    - eco_cell_92 AO22x1_ASAP7_75t_R + PLACED ( 4968 8100 ) N ;
    - eco_cell_93 AO22x1_ASAP7_75t_R + PLACED ( 5022 8100 ) N ;
    - eco_cell_94 AO22x1_ASAP7_75t_R + PLACED ( 5076 8100 ) N ;
    - eco_cell_95 AO22x1_ASAP7_75t_R + PLACED ( 5130 8100 ) N ;
    - eco_cell_96 AO22x1_ASAP7_75t_R + PLACED ( 5184 8100 ) N ;
    - eco_cell_97 AO22x1_ASAP7_75t_R + PLACED ( 5238 8100 ) N ;
    - eco_cell_98 AO22x1_ASAP7_75t_R + PLACED ( 5292 8100 ) N ;
    - eco_cell_99 AO22x1_ASAP7_75t_R + PLACED ( 5346 8100 ) N ;
    - eco_cell_100 AO22x1_ASAP7_75t_R + PLACED ( 0 8370 ) N ;
    - eco_cell_101 AO22x1_ASAP7_75t_R + PLACED ( 54 8370 ) N ;
    - eco_cell_102 AO22x1_ASAP7_75t_R + PLACED ( 108 8370 ) N ;
    - eco_cell_103 AO22x1_ASAP7_75t_R + PLACED ( 162 8370 ) N ;
    - eco_cell_104 AO22x1_ASAP7_75t_R + PLACED ( 216 8370 ) N ;
    - eco_cell_105 AO22x1_ASAP7_75t_R + PLACED ( 270 8370 ) N ;
    - eco_cell_106 AO22x1_ASAP7_75t_R + PLACED ( 324 8370 ) N ;
    - eco_cell_107 AO22x1_ASAP7_75t_R + PLACED ( 378 8370 ) N ;
    - eco_cell_108 AO22x1_ASAP7_75t_R + PLACED ( 432 8370 ) N ;
    - eco_cell_109 AO22x1_ASAP7_75t_R + PLACED ( 486 8370 ) N ;
    - eco_cell_110 AO22x1_ASAP7_75t_R + PLACED ( 540 8370 ) N ;
    - eco_cell_111 AO22x1_ASAP7_75t_R + PLACED ( 594 8370 ) N ;
    - eco_cell_112 AO22x1_ASAP7_75t_R + PLACED ( 648 8370 ) N ;
    - eco_cell_113 AO22x1_ASAP7_75t_R + PLACED ( 702 8370 ) N ;
    - eco_cell_114 AO22x1_ASAP7_75t_R + PLACED ( 756 8370 ) N ;
    - eco_cell_115 AO22x1_ASAP7_75t_R + PLACED ( 810 8370 ) N ;
    - eco_cell_116 AO22x1_ASAP7_75t_R + PLACED ( 864 8370 ) N ;
    - eco_cell_117 AO22x1_ASAP7_75t_R + PLACED ( 918 8370 ) N ;
    - eco_cell_118 AO22x1_ASAP7_75t_R + PLACED ( 972 8370 ) N ;
    - eco_cell_119 AO22x1_ASAP7_75t_R + PLACED ( 1026 8370 ) N ;
    - eco_cell_120 AO22x1_ASAP7_75t_R + PLACED ( 1080 8370 ) N ;
    - eco_cell_121 AO22x1_ASAP7_75t_R + PLACED ( 1134 8370 ) N ;
    - eco_cell_122 AO22x1_ASAP7_75t_R + PLACED ( 1188 8370 ) N ;
    - eco_cell_123 AO22x1_ASAP7_75t_R + PLACED ( 1242 8370 ) N ;
    - eco_cell_124 AO22x1_ASAP7_75t_R + PLACED ( 1296 8370 ) N ;
    - eco_cell_125 AO22x1_ASAP7_75t_R + PLACED ( 1350 8370 ) N ;
    - eco_cell_126 AO22x1_ASAP7_75t_R + PLACED ( 1404 8370 ) N ;
    - eco_cell_127 AO22x1_ASAP7_75t_R + PLACED ( 1458 8370 ) N ;
    - eco_cell_128 AO22x1_ASAP7_75t_R + PLACED ( 1512 8370 ) N ;
    - eco_cell_129 AO22x1_ASAP7_75t_R + PLACED ( 1566 8370 ) N ;
    - eco_cell_130 AO22x1_ASAP7_75t_R + PLACED ( 1620 8370 ) N ;
    - eco_cell_131 AO22x1_ASAP7_75t_R + PLACED ( 1674 8370 ) N ;
    - eco_cell_132 AO22x1_ASAP7_75t_R + PLACED ( 1728 8370 ) N ;
    - eco_cell_133 AO22x1_ASAP7_75t_R + PLACED ( 1782 8370 ) N ;
    - eco_cell_134 AO22x1_ASAP7_75t_R + PLACED ( 1836 8370 ) N ;
    - eco_cell_135 AO22x1_ASAP7_75t_R + PLACED ( 1890 8370 ) N ;
    - eco_cell_136 AO22x1_ASAP7_75t_R + PLACED ( 1944 8370 ) N ;
    - eco_cell_137 AO22x1_ASAP7_75t_R + PLACED ( 1998 8370 ) N ;
    - eco_cell_138 AO22x1_ASAP7_75t_R + PLACED ( 2052 8370 ) N ;
    - eco_cell_139 AO22x1_ASAP7_75t_R + PLACED ( 2106 8370 ) N ;
    - eco_cell_140 AO22x1_ASAP7_75t_R + PLACED ( 2160 8370 ) N ;
    - eco_cell_141 AO22x1_ASAP7_75t_R + PLACED ( 2214 8370 ) N ;
    - eco_cell_142 AO22x1_ASAP7_75t_R + PLACED ( 2268 8370 ) N ;
    - eco_cell_143 AO22x1_ASAP7_75t_R + PLACED ( 2322 8370 ) N ;
    - eco_cell_144 AO22x1_ASAP7_75t_R + PLACED ( 2376 8370 ) N ;
    - eco_cell_145 AO22x1_ASAP7_75t_R + PLACED ( 2430 8370 ) N ;
    - eco_cell_146 AO22x1_ASAP7_75t_R + PLACED ( 2484 8370 ) N ;
    - eco_cell_147 AO22x1_ASAP7_75t_R + PLACED ( 2538 8370 ) N ;
    - eco_cell_148 AO22x1_ASAP7_75t_R + PLACED ( 2592 8370 ) N ;
    - eco_cell_149 AO22x1_ASAP7_75t_R + PLACED ( 2646 8370 ) N ;
    - eco_cell_150 AO22x1_ASAP7_75t_R + PLACED ( 2700 8370 ) N ;
END COMPONENTS
END DESIGN
