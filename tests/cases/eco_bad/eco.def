VERSION 5.8 ;
DESIGN psfp ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 403 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_b sg13g2_nand2_1 + PLACED ( 5480 3780 ) N ;
    - eco_0 sg13g2_buf_1 + PLACED ( 10000 7560 ) N ;
    - eco_1 sg13g2_buf_1 + PLACED ( 11920 7560 ) N ;
    - eco_2 sg13g2_buf_1 + PLACED ( 13840 7560 ) N ;
    - eco_3 sg13g2_buf_1 + PLACED ( 15760 7560 ) N ;
    - eco_4 sg13g2_buf_1 + PLACED ( 17680 7560 ) N ;
    - eco_5 sg13g2_buf_1 + PLACED ( 19600 7560 ) N ;
    - eco_6 sg13g2_buf_1 + PLACED ( 21520 7560 ) N ;
    - eco_7 sg13g2_buf_1 + PLACED ( 23440 7560 ) N ;
    - eco_8 sg13g2_buf_1 + PLACED ( 25360 7560 ) N ;
    - eco_9 sg13g2_buf_1 + PLACED ( 27280 7560 ) N ;
    - eco_10 sg13g2_buf_1 + PLACED ( 29200 7560 ) N ;
    - eco_11 sg13g2_buf_1 + PLACED ( 31120 7560 ) N ;
    - eco_12 sg13g2_buf_1 + PLACED ( 33040 7560 ) N ;
    - eco_13 sg13g2_buf_1 + PLACED ( 34960 7560 ) N ;
    - eco_14 sg13g2_buf_1 + PLACED ( 36880 7560 ) N ;
    - eco_15 sg13g2_buf_1 + PLACED ( 38800 7560 ) N ;
    - eco_16 sg13g2_buf_1 + PLACED ( 40720 7560 ) N ;
    - eco_17 sg13g2_buf_1 + PLACED ( 42640 7560 ) N ;
    - eco_18 sg13g2_buf_1 + PLACED ( 44560 7560 ) N ;
    - eco_19 sg13g2_buf_1 + PLACED ( 46480 7560 ) N ;
    - eco_20 sg13g2_buf_1 + PLACED ( 48400 7560 ) N ;
    - eco_21 sg13g2_buf_1 + PLACED ( 50320 7560 ) N ;
    - eco_22 sg13g2_buf_1 + PLACED ( 52240 7560 ) N ;
    - eco_23 sg13g2_buf_1 + PLACED ( 54160 7560 ) N ;
    - eco_24 sg13g2_buf_1 + PLACED ( 56080 7560 ) N ;
    - eco_25 sg13g2_buf_1 + PLACED ( 58000 7560 ) N ;
    - eco_26 sg13g2_buf_1 + PLACED ( 59920 7560 ) N ;
    - eco_27 sg13g2_buf_1 + PLACED ( 61840 7560 ) N ;
    - eco_28 sg13g2_buf_1 + PLACED ( 63760 7560 ) N ;
    - eco_29 sg13g2_buf_1 + PLACED ( 65680 7560 ) N ;
    - eco_30 sg13g2_buf_1 + PLACED ( 67600 7560 ) N ;
    - eco_31 sg13g2_buf_1 + PLACED ( 69520 7560 ) N ;
    - eco_32 sg13g2_buf_1 + PLACED ( 71440 7560 ) N ;
    - eco_33 sg13g2_buf_1 + PLACED ( 73360 7560 ) N ;
    - eco_34 sg13g2_buf_1 + PLACED ( 75280 7560 ) N ;
    - eco_35 sg13g2_buf_1 + PLACED ( 77200 7560 ) N ;
    - eco_36 sg13g2_buf_1 + PLACED ( 79120 7560 ) N ;
    - eco_37 sg13g2_buf_1 + PLACED ( 81040 7560 ) N ;
    - eco_38 sg13g2_buf_1 + PLACED ( 82960 7560 ) N ;
    - eco_39 sg13g2_buf_1 + PLACED ( 84880 7560 ) N ;
    - eco_40 sg13g2_buf_1 + PLACED ( 86800 7560 ) N ;
    - eco_41 sg13g2_buf_1 + PLACED ( 88720 7560 ) N ;
    - eco_42 sg13g2_buf_1 + PLACED ( 90640 7560 ) N ;
    - eco_43 sg13g2_buf_1 + PLACED ( 92560 7560 ) N ;
    - eco_44 sg13g2_buf_1 + PLACED ( 94480 7560 ) N ;
    - eco_45 sg13g2_buf_1 + PLACED ( 96400 7560 ) N ;
    - eco_46 sg13g2_buf_1 + PLACED ( 98320 7560 ) N ;
    - eco_47 sg13g2_buf_1 + PLACED ( 100240 7560 ) N ;
    - eco_48 sg13g2_buf_1 + PLACED ( 102160 7560 ) N ;
    - eco_49 sg13g2_buf_1 + PLACED ( 104080 7560 ) N ;
    - eco_50 sg13g2_buf_1 + PLACED ( 106000 7560 ) N ;
    - eco_51 sg13g2_buf_1 + PLACED ( 107920 7560 ) N ;
    - eco_52 sg13g2_buf_1 + PLACED ( 109840 7560 ) N ;
    - eco_53 sg13g2_buf_1 + PLACED ( 111760 7560 ) N ;
    - eco_54 sg13g2_buf_1 + PLACED ( 113680 7560 ) N ;
    - eco_55 sg13g2_buf_1 + PLACED ( 115600 7560 ) N ;
    - eco_56 sg13g2_buf_1 + PLACED ( 117520 7560 ) N ;
    - eco_57 sg13g2_buf_1 + PLACED ( 119440 7560 ) N ;
    - eco_58 sg13g2_buf_1 + PLACED ( 121360 7560 ) N ;
    - eco_59 sg13g2_buf_1 + PLACED ( 123280 7560 ) N ;
    - eco_60 sg13g2_buf_1 + PLACED ( 125200 7560 ) N ;
    - eco_61 sg13g2_buf_1 + PLACED ( 127120 7560 ) N ;
    - eco_62 sg13g2_buf_1 + PLACED ( 129040 7560 ) N ;
    - eco_63 sg13g2_buf_1 + PLACED ( 130960 7560 ) N ;
    - eco_64 sg13g2_buf_1 + PLACED ( 132880 7560 ) N ;
    - eco_65 sg13g2_buf_1 + PLACED ( 134800 7560 ) N ;
    - eco_66 sg13g2_buf_1 + PLACED ( 136720 7560 ) N ;
    - eco_67 sg13g2_buf_1 + PLACED ( 138640 7560 ) N ;
    - eco_68 sg13g2_buf_1 + PLACED ( 140560 7560 ) N ;
    - eco_69 sg13g2_buf_1 + PLACED ( 142480 7560 ) N ;
    - eco_70 sg13g2_buf_1 + PLACED ( 144400 7560 ) N ;
    - eco_71 sg13g2_buf_1 + PLACED ( 146320 7560 ) N ;
    - eco_72 sg13g2_buf_1 + PLACED ( 148240 7560 ) N ;
    - eco_73 sg13g2_buf_1 + PLACED ( 150160 7560 ) N ;
    - eco_74 sg13g2_buf_1 + PLACED ( 152080 7560 ) N ;
    - eco_75 sg13g2_buf_1 + PLACED ( 154000 7560 ) N ;
    - eco_76 sg13g2_buf_1 + PLACED ( 155920 7560 ) N ;
    - eco_77 sg13g2_buf_1 + PLACED ( 157840 7560 ) N ;
    - eco_78 sg13g2_buf_1 + PLACED ( 159760 7560 ) N ;
    - eco_79 sg13g2_buf_1 + PLACED ( 161680 7560 ) N ;
    - eco_80 sg13g2_buf_1 + PLACED ( 163600 7560 ) N ;
    - eco_81 sg13g2_buf_1 + PLACED ( 165520 7560 ) N ;
    - eco_82 sg13g2_buf_1 + PLACED ( 167440 7560 ) N ;
    - eco_83 sg13g2_buf_1 + PLACED ( 169360 7560 ) N ;
    - eco_84 sg13g2_buf_1 + PLACED ( 171280 7560 ) N ;
    - eco_85 sg13g2_buf_1 + PLACED ( 173200 7560 ) N ;
    - eco_86 sg13g2_buf_1 + PLACED ( 175120 7560 ) N ;
    - eco_87 sg13g2_buf_1 + PLACED ( 177040 7560 ) N ;
    - eco_88 sg13g2_buf_1 + PLACED ( 178960 7560 ) N ;
    - eco_89 sg13g2_buf_1 + PLACED ( 180880 7560 ) N ;
    - eco_90 sg13g2_buf_1 + PLACED ( 182800 7560 ) N ;
    - eco_91 sg13g2_buf_1 + PLACED ( 184720 7560 ) N ;
    - eco_92 sg13g2_buf_1 + PLACED ( 186640 7560 ) N ;
    - eco_93 sg13g2_buf_1 + PLACED ( 188560 7560 ) N ;
    - eco_94 sg13g2_buf_1 + PLACED ( 190480 7560 ) N ;
    - eco_95 sg13g2_buf_1 + PLACED ( 192400 7560 ) N ;
    - eco_96 sg13g2_buf_1 + PLACED ( 194320 7560 ) N ;
    - eco_97 sg13g2_buf_1 + PLACED ( 196240 7560 ) N ;
    - eco_98 sg13g2_buf_1 + PLACED ( 198160 7560 ) N ;
    - eco_99 sg13g2_buf_1 + PLACED ( 200080 7560 ) N ;
    - eco_100 sg13g2_buf_1 + PLACED ( 202000 7560 ) N ;
    - eco_101 sg13g2_buf_1 + PLACED ( 203920 7560 ) N ;
    - eco_102 sg13g2_buf_1 + PLACED ( 205840 7560 ) N ;
    - eco_103 sg13g2_buf_1 + PLACED ( 207760 7560 ) N ;
    - eco_104 sg13g2_buf_1 + PLACED ( 209680 7560 ) N ;
    - eco_105 sg13g2_buf_1 + PLACED ( 211600 7560 ) N ;
    - eco_106 sg13g2_buf_1 + PLACED ( 213520 7560 ) N ;
    - eco_107 sg13g2_buf_1 + PLACED ( 215440 7560 ) N ;
    - eco_108 sg13g2_buf_1 + PLACED ( 217360 7560 ) N ;
    - eco_109 sg13g2_buf_1 + PLACED ( 219280 7560 ) N ;
    - eco_110 sg13g2_buf_1 + PLACED ( 221200 7560 ) N ;
    - eco_111 sg13g2_buf_1 + PLACED ( 223120 7560 ) N ;
    - eco_112 sg13g2_buf_1 + PLACED ( 225040 7560 ) N ;
    - eco_113 sg13g2_buf_1 + PLACED ( 226960 7560 ) N ;
    - eco_114 sg13g2_buf_1 + PLACED ( 228880 7560 ) N ;
    - eco_115 sg13g2_buf_1 + PLACED ( 230800 7560 ) N ;
    - eco_116 sg13g2_buf_1 + PLACED ( 232720 7560 ) N ;
    - eco_117 sg13g2_buf_1 + PLACED ( 234640 7560 ) N ;
    - eco_118 sg13g2_buf_1 + PLACED ( 236560 7560 ) N ;
    - eco_119 sg13g2_buf_1 + PLACED ( 238480 7560 ) N ;
    - eco_120 sg13g2_buf_1 + PLACED ( 240400 7560 ) N ;
    - eco_121 sg13g2_buf_1 + PLACED ( 242320 7560 ) N ;
    - eco_122 sg13g2_buf_1 + PLACED ( 244240 7560 ) N ;
    - eco_123 sg13g2_buf_1 + PLACED ( 246160 7560 ) N ;
    - eco_124 sg13g2_buf_1 + PLACED ( 248080 7560 ) N ;
    - eco_125 sg13g2_buf_1 + PLACED ( 250000 7560 ) N ;
    - eco_126 sg13g2_buf_1 + PLACED ( 251920 7560 ) N ;
    - eco_127 sg13g2_buf_1 + PLACED ( 253840 7560 ) N ;
    - eco_128 sg13g2_buf_1 + PLACED ( 255760 7560 ) N ;
    - eco_129 sg13g2_buf_1 + PLACED ( 257680 7560 ) N ;
    - eco_130 sg13g2_buf_1 + PLACED ( 259600 7560 ) N ;
    - eco_131 sg13g2_buf_1 + PLACED ( 261520 7560 ) N ;
    - eco_132 sg13g2_buf_1 + PLACED ( 263440 7560 ) N ;
    - eco_133 sg13g2_buf_1 + PLACED ( 265360 7560 ) N ;
    - eco_134 sg13g2_buf_1 + PLACED ( 267280 7560 ) N ;
    - eco_135 sg13g2_buf_1 + PLACED ( 269200 7560 ) N ;
    - eco_136 sg13g2_buf_1 + PLACED ( 271120 7560 ) N ;
    - eco_137 sg13g2_buf_1 + PLACED ( 273040 7560 ) N ;
    - eco_138 sg13g2_buf_1 + PLACED ( 274960 7560 ) N ;
    - eco_139 sg13g2_buf_1 + PLACED ( 276880 7560 ) N ;
    - eco_140 sg13g2_buf_1 + PLACED ( 278800 7560 ) N ;
    - eco_141 sg13g2_buf_1 + PLACED ( 280720 7560 ) N ;
    - eco_142 sg13g2_buf_1 + PLACED ( 282640 7560 ) N ;
    - eco_143 sg13g2_buf_1 + PLACED ( 284560 7560 ) N ;
    - eco_144 sg13g2_buf_1 + PLACED ( 286480 7560 ) N ;
    - eco_145 sg13g2_buf_1 + PLACED ( 288400 7560 ) N ;
    - eco_146 sg13g2_buf_1 + PLACED ( 290320 7560 ) N ;
    - eco_147 sg13g2_buf_1 + PLACED ( 292240 7560 ) N ;
    - eco_148 sg13g2_buf_1 + PLACED ( 294160 7560 ) N ;
    - eco_149 sg13g2_buf_1 + PLACED ( 296080 7560 ) N ;
    - eco_150 sg13g2_buf_1 + PLACED ( 298000 7560 ) N ;
    - eco_151 sg13g2_buf_1 + PLACED ( 299920 7560 ) N ;
    - eco_152 sg13g2_buf_1 + PLACED ( 301840 7560 ) N ;
    - eco_153 sg13g2_buf_1 + PLACED ( 303760 7560 ) N ;
    - eco_154 sg13g2_buf_1 + PLACED ( 305680 7560 ) N ;
    - eco_155 sg13g2_buf_1 + PLACED ( 307600 7560 ) N ;
    - eco_156 sg13g2_buf_1 + PLACED ( 309520 7560 ) N ;
    - eco_157 sg13g2_buf_1 + PLACED ( 311440 7560 ) N ;
    - eco_158 sg13g2_buf_1 + PLACED ( 313360 7560 ) N ;
    - eco_159 sg13g2_buf_1 + PLACED ( 315280 7560 ) N ;
    - eco_160 sg13g2_buf_1 + PLACED ( 317200 7560 ) N ;
    - eco_161 sg13g2_buf_1 + PLACED ( 319120 7560 ) N ;
    - eco_162 sg13g2_buf_1 + PLACED ( 321040 7560 ) N ;
    - eco_163 sg13g2_buf_1 + PLACED ( 322960 7560 ) N ;
    - eco_164 sg13g2_buf_1 + PLACED ( 324880 7560 ) N ;
    - eco_165 sg13g2_buf_1 + PLACED ( 326800 7560 ) N ;
    - eco_166 sg13g2_buf_1 + PLACED ( 328720 7560 ) N ;
    - eco_167 sg13g2_buf_1 + PLACED ( 330640 7560 ) N ;
    - eco_168 sg13g2_buf_1 + PLACED ( 332560 7560 ) N ;
    - eco_169 sg13g2_buf_1 + PLACED ( 334480 7560 ) N ;
    - eco_170 sg13g2_buf_1 + PLACED ( 336400 7560 ) N ;
    - eco_171 sg13g2_buf_1 + PLACED ( 338320 7560 ) N ;
    - eco_172 sg13g2_buf_1 + PLACED ( 340240 7560 ) N ;
    - eco_173 sg13g2_buf_1 + PLACED ( 342160 7560 ) N ;
    - eco_174 sg13g2_buf_1 + PLACED ( 344080 7560 ) N ;
    - eco_175 sg13g2_buf_1 + PLACED ( 346000 7560 ) N ;
    - eco_176 sg13g2_buf_1 + PLACED ( 347920 7560 ) N ;
    - eco_177 sg13g2_buf_1 + PLACED ( 349840 7560 ) N ;
    - eco_178 sg13g2_buf_1 + PLACED ( 351760 7560 ) N ;
    - eco_179 sg13g2_buf_1 + PLACED ( 353680 7560 ) N ;
    - eco_180 sg13g2_buf_1 + PLACED ( 355600 7560 ) N ;
    - eco_181 sg13g2_buf_1 + PLACED ( 357520 7560 ) N ;
    - eco_182 sg13g2_buf_1 + PLACED ( 359440 7560 ) N ;
    - eco_183 sg13g2_buf_1 + PLACED ( 361360 7560 ) N ;
    - eco_184 sg13g2_buf_1 + PLACED ( 363280 7560 ) N ;
    - eco_185 sg13g2_buf_1 + PLACED ( 365200 7560 ) N ;
    - eco_186 sg13g2_buf_1 + PLACED ( 367120 7560 ) N ;
    - eco_187 sg13g2_buf_1 + PLACED ( 369040 7560 ) N ;
    - eco_188 sg13g2_buf_1 + PLACED ( 370960 7560 ) N ;
    - eco_189 sg13g2_buf_1 + PLACED ( 372880 7560 ) N ;
    - eco_190 sg13g2_buf_1 + PLACED ( 374800 7560 ) N ;
    - eco_191 sg13g2_buf_1 + PLACED ( 376720 7560 ) N ;
    - eco_192 sg13g2_buf_1 + PLACED ( 378640 7560 ) N ;
    - eco_193 sg13g2_buf_1 + PLACED ( 380560 7560 ) N ;
    - eco_194 sg13g2_buf_1 + PLACED ( 382480 7560 ) N ;
    - eco_195 sg13g2_buf_1 + PLACED ( 384400 7560 ) N ;
    - eco_196 sg13g2_buf_1 + PLACED ( 386320 7560 ) N ;
    - eco_197 sg13g2_buf_1 + PLACED ( 388240 7560 ) N ;
    - eco_198 sg13g2_buf_1 + PLACED ( 390160 7560 ) N ;
    - eco_199 sg13g2_buf_1 + PLACED ( 392080 7560 ) N ;
    - eco_200 sg13g2_buf_1 + PLACED ( 394000 7560 ) N ;
    - eco_201 sg13g2_buf_1 + PLACED ( 395920 7560 ) N ;
    - eco_202 sg13g2_buf_1 + PLACED ( 397840 7560 ) N ;
    - eco_203 sg13g2_buf_1 + PLACED ( 399760 7560 ) N ;
    - eco_204 sg13g2_buf_1 + PLACED ( 401680 7560 ) N ;
    - eco_205 sg13g2_buf_1 + PLACED ( 403600 7560 ) N ;
    - eco_206 sg13g2_buf_1 + PLACED ( 405520 7560 ) N ;
    - eco_207 sg13g2_buf_1 + PLACED ( 407440 7560 ) N ;
    - eco_208 sg13g2_buf_1 + PLACED ( 409360 7560 ) N ;
    - eco_209 sg13g2_buf_1 + PLACED ( 411280 7560 ) N ;
    - eco_210 sg13g2_buf_1 + PLACED ( 413200 7560 ) N ;
    - eco_211 sg13g2_buf_1 + PLACED ( 415120 7560 ) N ;
    - eco_212 sg13g2_buf_1 + PLACED ( 417040 7560 ) N ;
    - eco_213 sg13g2_buf_1 + PLACED ( 418960 7560 ) N ;
    - eco_214 sg13g2_buf_1 + PLACED ( 420880 7560 ) N ;
    - eco_215 sg13g2_buf_1 + PLACED ( 422800 7560 ) N ;
    - eco_216 sg13g2_buf_1 + PLACED ( 424720 7560 ) N ;
    - eco_217 sg13g2_buf_1 + PLACED ( 426640 7560 ) N ;
    - eco_218 sg13g2_buf_1 + PLACED ( 428560 7560 ) N ;
    - eco_219 sg13g2_buf_1 + PLACED ( 430480 7560 ) N ;
    - eco_220 sg13g2_buf_1 + PLACED ( 432400 7560 ) N ;
    - eco_221 sg13g2_buf_1 + PLACED ( 434320 7560 ) N ;
    - eco_222 sg13g2_buf_1 + PLACED ( 436240 7560 ) N ;
    - eco_223 sg13g2_buf_1 + PLACED ( 438160 7560 ) N ;
    - eco_224 sg13g2_buf_1 + PLACED ( 440080 7560 ) N ;
    - eco_225 sg13g2_buf_1 + PLACED ( 442000 7560 ) N ;
    - eco_226 sg13g2_buf_1 + PLACED ( 443920 7560 ) N ;
    - eco_227 sg13g2_buf_1 + PLACED ( 445840 7560 ) N ;
    - eco_228 sg13g2_buf_1 + PLACED ( 447760 7560 ) N ;
    - eco_229 sg13g2_buf_1 + PLACED ( 449680 7560 ) N ;
    - eco_230 sg13g2_buf_1 + PLACED ( 451600 7560 ) N ;
    - eco_231 sg13g2_buf_1 + PLACED ( 453520 7560 ) N ;
    - eco_232 sg13g2_buf_1 + PLACED ( 455440 7560 ) N ;
    - eco_233 sg13g2_buf_1 + PLACED ( 457360 7560 ) N ;
    - eco_234 sg13g2_buf_1 + PLACED ( 459280 7560 ) N ;
    - eco_235 sg13g2_buf_1 + PLACED ( 461200 7560 ) N ;
    - eco_236 sg13g2_buf_1 + PLACED ( 463120 7560 ) N ;
    - eco_237 sg13g2_buf_1 + PLACED ( 465040 7560 ) N ;
    - eco_238 sg13g2_buf_1 + PLACED ( 466960 7560 ) N ;
    - eco_239 sg13g2_buf_1 + PLACED ( 468880 7560 ) N ;
    - eco_240 sg13g2_buf_1 + PLACED ( 470800 7560 ) N ;
    - eco_241 sg13g2_buf_1 + PLACED ( 472720 7560 ) N ;
    - eco_242 sg13g2_buf_1 + PLACED ( 474640 7560 ) N ;
    - eco_243 sg13g2_buf_1 + PLACED ( 476560 7560 ) N ;
    - eco_244 sg13g2_buf_1 + PLACED ( 478480 7560 ) N ;
    - eco_245 sg13g2_buf_1 + PLACED ( 480400 7560 ) N ;
    - eco_246 sg13g2_buf_1 + PLACED ( 482320 7560 ) N ;
    - eco_247 sg13g2_buf_1 + PLACED ( 484240 7560 ) N ;
    - eco_248 sg13g2_buf_1 + PLACED ( 486160 7560 ) N ;
    - eco_249 sg13g2_buf_1 + PLACED ( 488080 7560 ) N ;
    - eco_250 sg13g2_buf_1 + PLACED ( 490000 7560 ) N ;
    - eco_251 sg13g2_buf_1 + PLACED ( 491920 7560 ) N ;
    - eco_252 sg13g2_buf_1 + PLACED ( 493840 7560 ) N ;
    - eco_253 sg13g2_buf_1 + PLACED ( 495760 7560 ) N ;
    - eco_254 sg13g2_buf_1 + PLACED ( 497680 7560 ) N ;
    - eco_255 sg13g2_buf_1 + PLACED ( 499600 7560 ) N ;
    - eco_256 sg13g2_buf_1 + PLACED ( 501520 7560 ) N ;
    - eco_257 sg13g2_buf_1 + PLACED ( 503440 7560 ) N ;
    - eco_258 sg13g2_buf_1 + PLACED ( 505360 7560 ) N ;
    - eco_259 sg13g2_buf_1 + PLACED ( 507280 7560 ) N ;
    - eco_260 sg13g2_buf_1 + PLACED ( 509200 7560 ) N ;
    - eco_261 sg13g2_buf_1 + PLACED ( 511120 7560 ) N ;
    - eco_262 sg13g2_buf_1 + PLACED ( 513040 7560 ) N ;
    - eco_263 sg13g2_buf_1 + PLACED ( 514960 7560 ) N ;
    - eco_264 sg13g2_buf_1 + PLACED ( 516880 7560 ) N ;
    - eco_265 sg13g2_buf_1 + PLACED ( 518800 7560 ) N ;
    - eco_266 sg13g2_buf_1 + PLACED ( 520720 7560 ) N ;
    - eco_267 sg13g2_buf_1 + PLACED ( 522640 7560 ) N ;
    - eco_268 sg13g2_buf_1 + PLACED ( 524560 7560 ) N ;
    - eco_269 sg13g2_buf_1 + PLACED ( 526480 7560 ) N ;
    - eco_270 sg13g2_buf_1 + PLACED ( 528400 7560 ) N ;
    - eco_271 sg13g2_buf_1 + PLACED ( 530320 7560 ) N ;
    - eco_272 sg13g2_buf_1 + PLACED ( 532240 7560 ) N ;
    - eco_273 sg13g2_buf_1 + PLACED ( 534160 7560 ) N ;
    - eco_274 sg13g2_buf_1 + PLACED ( 536080 7560 ) N ;
    - eco_275 sg13g2_buf_1 + PLACED ( 538000 7560 ) N ;
    - eco_276 sg13g2_buf_1 + PLACED ( 539920 7560 ) N ;
    - eco_277 sg13g2_buf_1 + PLACED ( 541840 7560 ) N ;
    - eco_278 sg13g2_buf_1 + PLACED ( 543760 7560 ) N ;
    - eco_279 sg13g2_buf_1 + PLACED ( 545680 7560 ) N ;
    - eco_280 sg13g2_buf_1 + PLACED ( 547600 7560 ) N ;
    - eco_281 sg13g2_buf_1 + PLACED ( 549520 7560 ) N ;
    - eco_282 sg13g2_buf_1 + PLACED ( 551440 7560 ) N ;
    - eco_283 sg13g2_buf_1 + PLACED ( 553360 7560 ) N ;
    - eco_284 sg13g2_buf_1 + PLACED ( 555280 7560 ) N ;
    - eco_285 sg13g2_buf_1 + PLACED ( 557200 7560 ) N ;
    - eco_286 sg13g2_buf_1 + PLACED ( 559120 7560 ) N ;
    - eco_287 sg13g2_buf_1 + PLACED ( 561040 7560 ) N ;
    - eco_288 sg13g2_buf_1 + PLACED ( 562960 7560 ) N ;
    - eco_289 sg13g2_buf_1 + PLACED ( 564880 7560 ) N ;
    - eco_290 sg13g2_buf_1 + PLACED ( 566800 7560 ) N ;
    - eco_291 sg13g2_buf_1 + PLACED ( 568720 7560 ) N ;
    - eco_292 sg13g2_buf_1 + PLACED ( 570640 7560 ) N ;
    - eco_293 sg13g2_buf_1 + PLACED ( 572560 7560 ) N ;
    - eco_294 sg13g2_buf_1 + PLACED ( 574480 7560 ) N ;
    - eco_295 sg13g2_buf_1 + PLACED ( 576400 7560 ) N ;
    - eco_296 sg13g2_buf_1 + PLACED ( 578320 7560 ) N ;
    - eco_297 sg13g2_buf_1 + PLACED ( 580240 7560 ) N ;
    - eco_298 sg13g2_buf_1 + PLACED ( 582160 7560 ) N ;
    - eco_299 sg13g2_buf_1 + PLACED ( 584080 7560 ) N ;
    - eco_300 sg13g2_buf_1 + PLACED ( 586000 7560 ) N ;
    - eco_301 sg13g2_buf_1 + PLACED ( 587920 7560 ) N ;
    - eco_302 sg13g2_buf_1 + PLACED ( 589840 7560 ) N ;
    - eco_303 sg13g2_buf_1 + PLACED ( 591760 7560 ) N ;
    - eco_304 sg13g2_buf_1 + PLACED ( 593680 7560 ) N ;
    - eco_305 sg13g2_buf_1 + PLACED ( 595600 7560 ) N ;
    - eco_306 sg13g2_buf_1 + PLACED ( 597520 7560 ) N ;
    - eco_307 sg13g2_buf_1 + PLACED ( 599440 7560 ) N ;
    - eco_308 sg13g2_buf_1 + PLACED ( 601360 7560 ) N ;
    - eco_309 sg13g2_buf_1 + PLACED ( 603280 7560 ) N ;
    - eco_310 sg13g2_buf_1 + PLACED ( 605200 7560 ) N ;
    - eco_311 sg13g2_buf_1 + PLACED ( 607120 7560 ) N ;
    - eco_312 sg13g2_buf_1 + PLACED ( 609040 7560 ) N ;
    - eco_313 sg13g2_buf_1 + PLACED ( 610960 7560 ) N ;
    - eco_314 sg13g2_buf_1 + PLACED ( 612880 7560 ) N ;
    - eco_315 sg13g2_buf_1 + PLACED ( 614800 7560 ) N ;
    - eco_316 sg13g2_buf_1 + PLACED ( 616720 7560 ) N ;
    - eco_317 sg13g2_buf_1 + PLACED ( 618640 7560 ) N ;
    - eco_318 sg13g2_buf_1 + PLACED ( 620560 7560 ) N ;
    - eco_319 sg13g2_buf_1 + PLACED ( 622480 7560 ) N ;
    - eco_320 sg13g2_buf_1 + PLACED ( 624400 7560 ) N ;
    - eco_321 sg13g2_buf_1 + PLACED ( 626320 7560 ) N ;
    - eco_322 sg13g2_buf_1 + PLACED ( 628240 7560 ) N ;
    - eco_323 sg13g2_buf_1 + PLACED ( 630160 7560 ) N ;
    - eco_324 sg13g2_buf_1 + PLACED ( 632080 7560 ) N ;
    - eco_325 sg13g2_buf_1 + PLACED ( 634000 7560 ) N ;
    - eco_326 sg13g2_buf_1 + PLACED ( 635920 7560 ) N ;
    - eco_327 sg13g2_buf_1 + PLACED ( 637840 7560 ) N ;
    - eco_328 sg13g2_buf_1 + PLACED ( 639760 7560 ) N ;
    - eco_329 sg13g2_buf_1 + PLACED ( 641680 7560 ) N ;
    - eco_330 sg13g2_buf_1 + PLACED ( 643600 7560 ) N ;
    - eco_331 sg13g2_buf_1 + PLACED ( 645520 7560 ) N ;
    - eco_332 sg13g2_buf_1 + PLACED ( 647440 7560 ) N ;
    - eco_333 sg13g2_buf_1 + PLACED ( 649360 7560 ) N ;
    - eco_334 sg13g2_buf_1 + PLACED ( 651280 7560 ) N ;
    - eco_335 sg13g2_buf_1 + PLACED ( 653200 7560 ) N ;
    - eco_336 sg13g2_buf_1 + PLACED ( 655120 7560 ) N ;
    - eco_337 sg13g2_buf_1 + PLACED ( 657040 7560 ) N ;
    - eco_338 sg13g2_buf_1 + PLACED ( 658960 7560 ) N ;
    - eco_339 sg13g2_buf_1 + PLACED ( 660880 7560 ) N ;
    - eco_340 sg13g2_buf_1 + PLACED ( 662800 7560 ) N ;
    - eco_341 sg13g2_buf_1 + PLACED ( 664720 7560 ) N ;
    - eco_342 sg13g2_buf_1 + PLACED ( 666640 7560 ) N ;
    - eco_343 sg13g2_buf_1 + PLACED ( 668560 7560 ) N ;
    - eco_344 sg13g2_buf_1 + PLACED ( 670480 7560 ) N ;
    - eco_345 sg13g2_buf_1 + PLACED ( 672400 7560 ) N ;
    - eco_346 sg13g2_buf_1 + PLACED ( 674320 7560 ) N ;
    - eco_347 sg13g2_buf_1 + PLACED ( 676240 7560 ) N ;
    - eco_348 sg13g2_buf_1 + PLACED ( 678160 7560 ) N ;
    - eco_349 sg13g2_buf_1 + PLACED ( 680080 7560 ) N ;
    - eco_350 sg13g2_buf_1 + PLACED ( 682000 7560 ) N ;
    - eco_351 sg13g2_buf_1 + PLACED ( 683920 7560 ) N ;
    - eco_352 sg13g2_buf_1 + PLACED ( 685840 7560 ) N ;
    - eco_353 sg13g2_buf_1 + PLACED ( 687760 7560 ) N ;
    - eco_354 sg13g2_buf_1 + PLACED ( 689680 7560 ) N ;
    - eco_355 sg13g2_buf_1 + PLACED ( 691600 7560 ) N ;
    - eco_356 sg13g2_buf_1 + PLACED ( 693520 7560 ) N ;
    - eco_357 sg13g2_buf_1 + PLACED ( 695440 7560 ) N ;
    - eco_358 sg13g2_buf_1 + PLACED ( 697360 7560 ) N ;
    - eco_359 sg13g2_buf_1 + PLACED ( 699280 7560 ) N ;
    - eco_360 sg13g2_buf_1 + PLACED ( 701200 7560 ) N ;
    - eco_361 sg13g2_buf_1 + PLACED ( 703120 7560 ) N ;
    - eco_362 sg13g2_buf_1 + PLACED ( 705040 7560 ) N ;
    - eco_363 sg13g2_buf_1 + PLACED ( 706960 7560 ) N ;
    - eco_364 sg13g2_buf_1 + PLACED ( 708880 7560 ) N ;
    - eco_365 sg13g2_buf_1 + PLACED ( 710800 7560 ) N ;
    - eco_366 sg13g2_buf_1 + PLACED ( 712720 7560 ) N ;
    - eco_367 sg13g2_buf_1 + PLACED ( 714640 7560 ) N ;
    - eco_368 sg13g2_buf_1 + PLACED ( 716560 7560 ) N ;
    - eco_369 sg13g2_buf_1 + PLACED ( 718480 7560 ) N ;
    - eco_370 sg13g2_buf_1 + PLACED ( 720400 7560 ) N ;
    - eco_371 sg13g2_buf_1 + PLACED ( 722320 7560 ) N ;
    - eco_372 sg13g2_buf_1 + PLACED ( 724240 7560 ) N ;
    - eco_373 sg13g2_buf_1 + PLACED ( 726160 7560 ) N ;
    - eco_374 sg13g2_buf_1 + PLACED ( 728080 7560 ) N ;
    - eco_375 sg13g2_buf_1 + PLACED ( 730000 7560 ) N ;
    - eco_376 sg13g2_buf_1 + PLACED ( 731920 7560 ) N ;
    - eco_377 sg13g2_buf_1 + PLACED ( 733840 7560 ) N ;
    - eco_378 sg13g2_buf_1 + PLACED ( 735760 7560 ) N ;
    - eco_379 sg13g2_buf_1 + PLACED ( 737680 7560 ) N ;
    - eco_380 sg13g2_buf_1 + PLACED ( 739600 7560 ) N ;
    - eco_381 sg13g2_buf_1 + PLACED ( 741520 7560 ) N ;
    - eco_382 sg13g2_buf_1 + PLACED ( 743440 7560 ) N ;
    - eco_383 sg13g2_buf_1 + PLACED ( 745360 7560 ) N ;
    - eco_384 sg13g2_buf_1 + PLACED ( 747280 7560 ) N ;
    - eco_385 sg13g2_buf_1 + PLACED ( 749200 7560 ) N ;
    - eco_386 sg13g2_buf_1 + PLACED ( 751120 7560 ) N ;
    - eco_387 sg13g2_buf_1 + PLACED ( 753040 7560 ) N ;
    - eco_388 sg13g2_buf_1 + PLACED ( 754960 7560 ) N ;
    - eco_389 sg13g2_buf_1 + PLACED ( 756880 7560 ) N ;
    - eco_390 sg13g2_buf_1 + PLACED ( 758800 7560 ) N ;
    - eco_391 sg13g2_buf_1 + PLACED ( 760720 7560 ) N ;
    - eco_392 sg13g2_buf_1 + PLACED ( 762640 7560 ) N ;
    - eco_393 sg13g2_buf_1 + PLACED ( 764560 7560 ) N ;
    - eco_394 sg13g2_buf_1 + PLACED ( 766480 7560 ) N ;
    - eco_395 sg13g2_buf_1 + PLACED ( 768400 7560 ) N ;
    - eco_396 sg13g2_buf_1 + PLACED ( 770320 7560 ) N ;
    - eco_397 sg13g2_buf_1 + PLACED ( 772240 7560 ) N ;
    - eco_398 sg13g2_buf_1 + PLACED ( 774160 7560 ) N ;
    - eco_399 sg13g2_buf_1 + PLACED ( 776080 7560 ) N ;
    - eco_400 sg13g2_buf_1 + PLACED ( 778000 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - n_a ( u_a Y ) ( u_b A ) ;
END NETS
END DESIGN
